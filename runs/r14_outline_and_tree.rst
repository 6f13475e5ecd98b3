r14 and r15: outline at 52% and the clock tree at its cause
===========================================================

Release 1.1's first release run, r12, failed sign-off on setup (-4.0 ps at SS on
``ft_valid`` into ``u_ft_load.beat[6]``) and on clock slew (212 ps at TT on 46
clock pins of ``ctx_fetch``'s gated neighbour words), and missed the insertion
check (353.8 ps at SS). These runs found the causes on r12's databases, fixed
them in the flow and judged each fix at the tree stage and at global routing
before the release build.

Port timing against the wrong clock arrival
--------------------------------------------

The port budgets count from the mean clock arrival, which the SDC measures when
it is read. r12's ECO read the flow SDC before it extracted the block, so it
chose its reference register on timing without wires. Re-timed on r12's routed
block with the ECO's own extraction and two corners loaded, as in the ECO:

.. list-table::
   :header-rows: 1
   :widths: 30 20 26 24

   * - SDC read
     - mean clk at SS when read
     - reference register
     - ``ft_valid`` to ``beat[6]``, setup at SS
   * - before the SPEF (r12's ECO)
     - 182.37 ps
     - ``u_ctx_fetch.feat[194]``
     - +0.42 ps
   * - after the SPEF
     - 248.46 ps
     - ``u_ctx_fetch.wtr_addr[6]``
     - -4.23 ps
   * - sign-off (release run of r12)
     - 248.46 ps
     - ``u_ctx_fetch.q_x[80]``
     - -3.99 ps

Read without wires, the mean was 66 ps early, and the register nearest it
arrives 4.7 ps before the extracted mean on the extracted block, so every input
budget moved by that much. Read after the SPEF, the flow's slack is within 0.24 ps of
sign-off's on every endpoint of the func, capture and bist modes (run record
*Flow and sign-off slack of r12*). Every stage after the tree now reads the SDC
after its parasitics and again after it inserts cells.

The far leaf buffer and the padded tree
----------------------------------------

Run again on r12's placed database, the tree builder put the leaf buffers of the
gated net ``g_nbr_slot[0].g_nbr_pos[0].g_nbr[2].u_gate.gclk`` at x = 142 to 161
um while half of its 64 flops stand at x = 99 to 108 um. The buffer
``clkbuf_3_2_0`` drives six flops 45 um away, and legalization moved it by under
1 um (largest move of the stage 17.1 um), so the builder chose the spot. Its log
gives the net a sink region of 70 x 22 um and an average sink wire of 59 um (72
um for ``g_nbr[1]``). The builder then balanced the whole tree to the latency it
estimated for these subtrees: 31 delay buffers, six of them (85 ps at SS) at the
top of the register tree, four more on the latest gated branch.

Moving every tree buffer to the centre of its loads on r12's tree database took
the worst clock-pin slew on the placement estimate from 83 to 57 ps but left the
padding, and the latest sink (a memory) at 364 ps at SS.

Tree trials (r15)
-----------------

Every trial starts from the same placement of the new outline (r14, below), runs
the tree stage and the tree check on the stage's own estimate, and the chosen ones
run global routing and the check again. The check's bars are 340 ps (SS, TT, FF),
55 ps of clock-pin slew at TT and 53.8 ps of port-register offset from the mean.

===== ================================================= ======= ======= ======= ======== =========
trial tree                                              clk SS  slew TT port SS tree buf delay buf
===== ================================================= ======= ======= ======= ======== =========
r12   r12's flow on r12's placement                     369.6   91.4    n/a     n/a      39
t1    r12's flow on the new outline                     404.1   86.4    n/a     n/a      n/a
t2    gate copies (16 flops in 20 um), trees below them 356.6   84.7    n/a     2,204    71
A     t2, gate clusters of 8 in 30 um, memory buffers   338.2   48.2    75.1    2,113    54
      BUFx12f two levels up
B     A with copies of 32 flops in 30 um                338.8   40.8    n/a     1,451    52
C     A with no tree below the gates (ICGx4)            269.3   48.9    53.4    232      5
D     A without copies                                  392.5   46.2    n/a     1,080    39
E     C with gate clusters of 6                         277.3   69.3    36.3    256      n/a
F     C with gate clusters within 20 um                 275.1   69.8    38.6    239      n/a
G     C with clusters of 4 within 20 um                 285.6   49.2    36.4    326      n/a
H     C, gates beyond 12 um of their leaf get a buffer  272.0   43.4    35.1    276      n/a
t3d   H, memories through a buffer one level up         273.7   33.7    30.8    276      5
===== ================================================= ======= ======= ======= ======== =========

The port column of A and C is the late arrival's offset; from E on the check takes
each register's midpoint latency, as the SDC's mean does (C: 34.8 ps that way).
The tree buffers are the builder's and, from H on, the buffers of gates out of
reach (44), without the root and the memories' buffers (4 in C and H, 12 in t3d);
the delay buffers are the builder's, on ``clk`` and ``reg_clk`` together (C and later: 5, all
on ``reg_clk``).

* With trees below the copies (A, B) the builder still put two levels under each
  small gated net and padded the other branches, and without copies (D) the padding
  stays. C gives the builder the clock ports only, so each copy drives its flops
  and the builder inserts no delay buffer on ``clk``.
* C at global routing: 285.0 ps at SS, but one gate pin at 55.5 ps at TT, over the
  check, stopped the build. It was 20.7 um from a leaf buffer whose seven other
  gates stand within 7.5 um. Smaller clusters (E, F, G) moved the problem or cost
  latency and buffers. H gives such gates a buffer of their own; at global routing
  a gate pin still reached 58.7 ps, on the leaf that also drove ``u_cdf_mem[1]``'s
  25 fF clock pin.
* t3d puts every memory behind its own buffer as a sibling of its leaf. At global
  routing: latest ``clk`` sink 290.1 / 234.8 / 208.1 ps at SS / TT / FF, worst
  clock-pin slew 42.6 ps at TT (a flop; gates 26.5 ps), port registers within 30.4
  ps of the mean, setup met, hold +16.2 ps (SS) and -1.4 ps (FF) before the ECO,
  no overflow. The release build uses this tree.
* At global routing the first repair met setup on its own estimate (+10.0 ps), but
  once its cells were legalized and rerouted the stage read -23.0 ps on lane 1's
  rANS registers (C) and -35.2 ps (t3d). A second setup pass on the rerouted block
  now follows, and closed both.

r14: the outline at global routing
----------------------------------

The new core (241.164 x 159.840 um, 52.0% at the floorplan) with r12's flow:
placement utilization 54.4% (52.4% in r12), worst setup on the placement estimate
-145 ps (-194), global routing with no overflow (18.5% of the resources used,
17.6% in r12) and 586,370 um of wire (584,810). After the global-route repair
setup and hold were met on the stage's estimate. The floorplan check passes the
outline, the utilization, halos, channels and pin sides.
