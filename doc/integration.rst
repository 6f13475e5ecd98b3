Latent entropy decoder: integration notes
=========================================

``latdec`` is delivered as one flat hard block in ASAP7, with its SRAM macros
inside and no hierarchy to be timed apart. The chip sees the ports of the
interface notes (*Latent entropy decoder: interface*), three asynchronous clocks,
one reset for each clock, a JTAG TAP that starts the memory self-test, and the
scan chains. The figures here are from run r10 in the run table, the build that
the hand-off views come from, unless a figure names another source.

Hand-off views
--------------

``make signoff`` builds the block from the RTL to GDS and runs the whole sign-off
and the project's own checks. ``make handoff RUN=name`` then writes the set below
into ``build/flow/handoff``, together with a manifest that gives every file's size
and SHA-256, the commit and the run.

=========================== ======================================================
view                        contents
=========================== ======================================================
GDS                         final layout. The memories are empty cells, since the
                            kit has their abstracts only, and their layouts must be
                            merged at the top.
netlist                     final Verilog netlist, with scan stitched
SPEF                        parasitics of the final layout at SS, TT and FF
Liberty                     timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
                            and FF (0.77 V, 0 C), written from ``func`` with
                            propagated clocks and without the port drivers
LEF                         abstract with pins, obstructions and the M9 supply
                            straps
SDC                         one file for each mode: ``func``, ``shift``,
                            ``capture`` and ``bist``
scan chain description      each chain's ports, flops in order, lockup latches and
                            polarity
BIST description            *Latent entropy decoder: memory self-test*
=========================== ======================================================

The memories' timing views are typical only. The Liberty models at SS and FF
therefore time every path through a memory with the typical view, and those arcs
are estimates.

Clocks
------

``clk``, ``reg_clk`` and ``tck`` are asynchronous to each other, and every crossing
between them is inside the block. Each has its own tree. The memory clock pins hang
on the register tree of ``clk`` (see the plan, *Clocking*), so the insertion delay
of ``clk`` below includes them. These are the largest insertion delays from the
clock port to any clock pin in ``func``, measured on r10 by
``scripts/check_clock.tcl``.

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     309.7    252.8    224.9
``reg_clk`` 210.6    155.5    127.6
``tck``     77.7     58.3     47.9
=========== ======== ======== ========

In ``shift`` the same check gives the same figures, since both modes use one tree. The
``clk`` row is the one to balance against on the chip's tree. ``reg_clk`` and
``tck`` need no balancing with ``clk``.

Port budgets
------------

The budget of an interface is the time that the logic outside the block may use on
each side of the port. An input may arrive that long after the clock edge, and an
output is needed that long before the next one. Inputs may change from the edge on,
and outputs change no earlier than the edge (minimum delay 0). The edge is not the
one at the clock port. It is the mean arrival of that clock at the block's
registers at the same corner, memories left out. The hand-off SDC names as
reference pin the register whose arrival is nearest that mean, and the sign-off
checks the budgets against it.

================================ =========== ==========================
ports                            clock       budget
================================ =========== ==========================
``bs_*``                         ``clk``     590 ps
``hp_*``                         ``clk``     470 ps
``ft_*``                         ``clk``     645 ps
``lat_*``                        ``clk``     470 ps
``reg_*`` but clock and reset    ``reg_clk`` 2.5 ns
``tms``, ``tdi``                 ``tck``     half a period
``tdo``                          ``tck``     half a period, from the
                                             falling edge that
                                             launches it
``scan_*``, ``test_mode``        ``clk``     half a period
================================ =========== ==========================

In ``shift`` every port gets half a period of its clock. The clock periods are
those of the plan (*Clocks and resets*, *Modes*). Every budget was met in every
mode and corner of r10.

The means, computed for these notes on the r10 layout with its own extraction at
each corner, one corner a session, the ``func`` constraints and the
``mean_clock_arrival`` procedure that the SDC's ``at_mean_arrival`` uses, are:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     240.8    191.7    166.5
``reg_clk`` 168.8    128.6    107.4
``tck``     60.5     46.2     38.5
=========== ======== ======== ========

The Liberty models carry the block's own clock insertion, so a top-level timing run
with them needs no further latency on these clocks.

Resets
------

``rst_n``, ``reg_rst_n`` and ``trst_n`` are asynchronous and active low. In ``func``
and ``bist`` the block synchronizes the release of ``rst_n`` and ``reg_rst_n`` to
its own clocks, and the chip only has to hold each one low for its minimum length.
The minimum lengths, what each reset does alone and the edges after it at which
the stream and register ports accept transfers again are given in the plan,
*Clocks and resets*. Note that the minimum length of ``reg_rst_n`` is counted in
``clk`` cycles as well as in ``reg_clk`` cycles, whichever is longer, so a core
clock slower than ``reg_clk`` lengthens it.

* In ``shift`` and ``capture`` the reset ports drive the resets of their domains
  directly, so the tester controls them.
* ``trst_n`` must be released while ``tms`` is high, so that the TAP stays in
  Test-Logic-Reset. The SDC bounds its release by half a ``tck`` period in place of
  recovery and removal checks.
* Each input stream must start again at a tile boundary after ``rst_n``.

Power and supply
----------------

At the workload of ``test=workload`` (eight tiles back to back, ``func``, TT) the
block draws 48.3 mW in r10, with the memories at the specification's figures of
3 mW for a 256x128 or 64x256 and 1.5 mW for a 128x64. The logic's part comes from
sign-off's per-instance power report. Sign-off's own figure (``power_mw``) for the
same run is 77.4 mW, because it adds each memory's specification figure to the
power of the memory's Liberty view, and the kit's placeholder views already give
29.1 mW for the twelve memories. Both figures are estimates, because the memories
have typical views only.

=============================== ============= =======================
r10, workload, TT               specification sign-off ``power_mw``
=============================== ============= =======================
logic                           18.3 mW       18.3 mW
memories, Liberty views         not counted   29.1 mW
memories, 3 or 1.5 mW each      30.0 mW       30.0 mW
block                           48.3 mW       77.4 mW
=============================== ============= =======================

``make block-power`` derives these parts from a sign-off run and fails when they
do not add up to sign-off's figures.

The grid is fed from the bump array of the plan (*Power grid and IR drop*), and
the block's IR drop holds only for that pattern over the block. The supply pins in
the LEF are the M9 straps of VDD and VSS. In r10 the array is placed as follows:

* 5 x 4 sites, centred on the die, at x = 24.2 + 50i um (i = 0 to 4) and
  y = 9.2 + 50j um (j = 0 to 3) from the die's lower-left corner.
* VDD at the lower-left site, and VDD and VSS on alternate sites from there.
* Each bump moves sideways onto the nearest M9 strap of its rail, by 2.7 um at
  most, and feeds every strap of that rail under its pad, at points 4 um apart
  along the straps. That gives 135 feed points for each rail.

``scripts/bump_sources.py`` draws these points from the grid of each build. With
bumps elsewhere over the block the IR check must be run again with the chip's own
sources.

The static drop in r10 is 1.56% on VDD (10.9 mV, at ``u_grp_mem[1]``) and 1.45% on
VSS (10.1 mV, at ``u_grp_mem[3]``), with ideal supplies at the feed points and
sign-off's 77.4 mW of load, against 2.4%. That load is larger than the 48.3 mW of
the specification's figures, but the extra part sits at the memories. The workload
run spends about 39% of its cycles between tiles, so the logic draws about 1.6 times
its run average while it decodes, and the drop in the logic's rows at 1.25 times
sustained decode has not been run. It rests on the same memory estimates. The drop of the package
and of the chip's grid up to the bumps adds to the block's own, so the chip's IR
budget must leave the block its share.

Test modes
----------

Every mode in the table is signed off with its own SDC. The clock rates of each
mode are in the plan, *Modes*.

=========== =========== ============= ===============================================
mode        ``scan_en`` ``test_mode`` use
=========== =========== ============= ===============================================
``func``    0           0             decoding
``shift``   1           1             loads and unloads the chains. ``clk`` and
                                      ``reg_clk`` must come from one tester clock,
                                      because chains pass between the two domains
                                      through lockup latches.
``capture`` 0           1             one at-speed capture on ``clk``, launched on
                                      capture
``bist``    0           0             March C- on all memories, started and read
                                      through the TAP as the BIST description gives
=========== =========== ============= ===============================================

``tck`` and the TAP are outside the chains and work in every mode. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths of r10, the lockup
latches and the inverting scan flops are described in the plan, *Test*, and the
chain description of each build gives every chain's order and polarity. The flow
ends every chain on a ``clk`` flop, and a chain that holds ``reg_clk`` flops shifts
them first. r10 predates this rule, as noted under *Known weak points*. The order
follows the placement, so the lengths, and with them the polarity, can change from
one build to the next.

Known weak points
-----------------

* The margins are small. In r10 setup slack is +12.9 ps at SS, inside lane 1's
  rANS stage, and hold slack +15.6 ps at FF, on a scan hop. The ECO stage routes the
  whole block again, and slack moved by a few picoseconds between the flow's
  estimate and sign-off.
* The memories have typical views only, so every path through a memory, the power
  and the IR drop are estimates. No SS or FF view of the memories exists to check
  them against.
* The GDS holds the memories as empty cells. Sign-off in r10 checked DRC and LVS
  with the memories taken as their LEF pins, and the kit has no LVS deck, so the
  metal was traced to the cells' pins and no device was extracted. The DRC deck
  ran on 85 of the die's 425 windows.
* The minimum length of ``reg_rst_n`` grows with the core period (6 ``clk``
  cycles), so a chip that slows ``clk`` must hold the register-port reset longer.
* The r10 layout was stitched before chains were held to ``clk`` ends, and its
  chains 0, 1 and 15 end on ``reg_clk`` flops. Its sign-off took those scan outputs
  with a crossing entry that the configuration no longer holds, so ``crossings``
  fails on the r10 layout under the current configuration.
* Four mutants of the sign-off draw survive every bench run. The reasons are in
  *Design review*, *Open points*.
