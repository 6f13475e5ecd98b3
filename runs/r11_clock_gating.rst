r11 to r13: clock gating, hold repair and chain ends
====================================================

Release 1.0 (r10) met timing with 10,649 hold buffers and clocked about 5,600
flops in every cycle. These runs gate the clocks of the registers that the
workload leaves idle, repair hold at its cause, and end every scan chain on
``clk``, at r10's outline. The RTL change and its reason are in the plan
(*Clock gating*) and in the clock-gating table of r10 in ``runs/``. The review of
that section is in *Design review* (rows G1 to G7).

What changed
------------

* RTL: 51 clock gates on the data registers that load in under half of the
  workload's cycles (4,070 flops). The enable multiplexers go, and synthesis gives
  51,790 cells against 58,757.
* Scan stitch: the flops of one clock-gate branch stay together, and every chain
  that holds ``reg_clk`` flops shifts them first and ends on ``clk``. On r11's
  placement 8,742 hops stay in one branch, 307 cross branches (2,278 in r10) and 4
  cross clocks. The ``scan_out`` crossing entry is gone.
* Hold repair: margins of 0, 5 and 15 ps after the tree, at global route and in the
  ECO (10, 15 and 20 in r10), and the ``HB4xp67`` delay cell (about 42 ps at FF)
  for hold repair alone. The hold-buffer table of r10 showed that about 70% of its
  buffers sat on paths that met hold when their stage buffered them, and that 3,994
  sat on hops between clock-gate branches.
* Clock tree: the gates become ``ICGx2`` SLVT before the tree is built (r12), and
  the ECO takes out the delay buffers shared by the sinks later than 335 ps at SS
  (r13).

r11: insertion delay over the limit
-----------------------------------

r11 is the gated RTL with the new stitch and hold repair, built up to global route
in a clean clone (``bae474d``) and to the ECO in a working build of the same
netlist and placement. The hold repair inserted 811 delay cells after the tree
(1,443 endpoints below 0 ps), 320 at global route and 1,598 in the ECO. On the
routed block the latest ``clk`` sink was a gated neighbour word of ``ctx_fetch``:

::

    clock func ss clk insertion_max_ps 352.6 at u_ctx_fetch.g_nbr_slot[0].g_nbr_pos[0].g_nbr[2].word[41]_reg/CLK
    FAIL func ss: 6 sink edges over 350 ps

Its clock passes three delay buffers that the tree builder put in to balance the
branch, an ``ICGx1`` stage of 43 ps and a leaf wire of 65 ps. With the gates
swapped to ``ICGx2`` SLVT on the same routing, the latest sink read 333.2 ps. The
clean r11 build was stopped in detailed routing.

r12: the gates sized before the tree
------------------------------------

r12 is a fresh clone of ``979f1ea`` into an empty folder at ``NUM_THREADS=7``,
brought to ``b065b14`` (the floorplan check's open list) before its own checks ran.
Hold repair inserted 777 delay cells after the tree, 3 at global route and 2,027 in
the ECO, 2,807 in all. Its sign-off run gave SIGNOFF FAIL on three checks:

::

    FAIL  slack   setup/func/SS: -0.003988 ns, ft_valid to u_ft_load.beat[6]_reg/D; 1 of 20084 endpoints miss
    FAIL  clocks  slew/func/TT: 211.96 ps (at most 60), u_ctx_fetch.g_nbr_slot[0].g_nbr_pos[0].g_nbr[2].word[41]_reg/CLK; 46 of 9159 pins over
    FAIL  record  (the recorded figures are r10's)

and the own insertion check failed at 353.8 ps. Every other check passed, ``rtl``,
``equiv``, ``gatesim``, ``crossings``, ``coverage`` and ``mutants`` among them.
With faster gates the builder padded the branch with four delay buffers instead of
three, and the same flop stayed the latest:

::

    clock func ss clk insertion_max_ps 353.8 at u_ctx_fetch.g_nbr_slot[0].g_nbr_pos[0].g_nbr[2].word[41]_reg/CLK

The builder judges wires by its own estimate (M5). The leaf buffer that drives six
of the late flops, which sit together around (105, 103) um, stands at (147.9, 85.9)
um, about 45 um from them, so its leaf wire took 60 ps and its slew reached 212 ps
at TT. We did not find out whether the builder or the legalization put it there. The other misses of ``clocks`` are leaf nets of
the neighbour words like it.

The port path that missed setup carries one of the delay cells that hold repair put
in after the tree, 128 ps at SS, on ``ft_valid``'s path to the beat counter. The
flow's ECO, which repairs setup to 15 ps, did not see the path fail. Why the
flow's view of this port path differs from sign-off's by at least 19 ps was not
found in this session.

r13 adds two steps to the ECO, which reads the extracted block: it takes out the
delay buffers that the sinks later than 335 ps at SS share, and it gives every clock
pin over 55 ps of slew a buffer halfway to its driver, as it already did for far
signal loads. The ECO's hold margin goes from 15 to 16 ps, since r12's routed block
read 4.7 ps less than the ECO's margin (r10: 4.4 ps).
