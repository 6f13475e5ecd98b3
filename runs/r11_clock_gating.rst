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

r13: the two ECO steps
----------------------

r13 is a fresh clone of ``1f73070`` at ``NUM_THREADS=8``, brought to ``0ed62f9``
(ECO hold margin 16 ps) before its fill stage and to ``f642e50`` (clock pins in the
far-load step) before its ECO. Up to the fill it equals r12 but for the thread count.
In the ECO the trim took out ``delaybuf_11_clk`` and ``delaybuf_30_clk``, and the
second one sits above the whole register tree. The clock-pin step buffered twelve
leaf nets of the neighbour words. Hold repair then found 3,317 endpoints under its
16 ps margin (1,988 under 15 ps in r12) and inserted 3,271 delay cells, and the
routed block read:

::

    eco ss setup_wns_ps -29.7 setup_tns_ps -41.7 hold_wns_ps 12.6
    eco ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -0.2
    clock func ss clk insertion_max_ps 335.9 at u_ft_mem[0].u_sram.u_macro/clk

The new buffers and the merged clock nets had no extracted parasitics while the ECO
repaired, so its repair worked on an estimate that the routing did not keep. The
insertion limit was met, at the cost of setup, hold and about 4,400 hold buffers.
We stopped r13 at its sign-off run and reverted its three flow commits, so the flow
on main is r12's again. A trim that stays below the register tree's root, with the
repair run on parasitics that include the new buffers, is the next attempt.

Release run
-----------

Release 1.1 is r12. Its build is the fresh clone of ``979f1ea`` described above,
``make signoff`` took 2 h 22 min at ``NUM_THREADS=7`` beside r13, and ``signoff run
--record`` and ``signoff run --release`` ran on it afterwards, the release run with
the open list of the final commit. ``make handoff RUN=r12`` wrote the views (manifest
commit ``b065b14``, clean tree). The release run's verdict:

::

    FAIL  slack        81 of 84 items passed
    FAIL  clocks       40 of 44 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL latdec (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults


====================================== ====================== ======================
figure                                 r10                    r12
====================================== ====================== ======================
cells after the ECO                    71,007                 57,977
cells at synthesis                     58,757                 52,436
cell area (um2)                        9,348                  8,402
hold buffers                           10,649                 3,116
  scan hops within one branch          4,536                  1,817
  scan hops between branches or clocks 3,994                  200
  lockup hops                          1                      0
  functional paths                     2,028                  1,051
  memory pins                          68                     41
  other                                22                     7
logic power at the workload, TT (mW)   18.28                  12.49
  clock network (mW)                   6.34                   4.44
  sequential cells (mW)                7.75                   4.26
  combinational cells (mW)             4.19                   3.79
leakage outside the memories (mW)      0.098                  0.129
sign-off ``power_mw`` (mW)             77.42                  71.63
block power, specification's memories  48.28                  42.49
setup slack, SS (ps)                   +12.9                  -4.0
hold slack, FF (ps)                    +15.6                  +12.1
clk insertion SS / TT / FF (ps)        309.7 / 252.8 / 224.9  353.8 / 291.5 / 260.2
clock slew at TT (ps)                  55.0                   212.0
IR drop VDD (%)                        1.56                   1.52
wire length (um)                       527,735                474,072
SLVT share                             4.2%                   5.2%
====================================== ====================== ======================

Hold buffers are counted by ``make hold-table`` (the tables of r10 and r12 in
``runs/``), power by sign-off's ``power`` check, insertion by
``scripts/check_clock.tcl``. The logic draws 31.7% less than in r10, against the
target of 20%.

Stage times in seconds (r10 at 12 threads alone, r12 at 7 threads beside another
build):

========== ===== =====
stage      r10   r12
========== ===== =====
synthesis  51    39
placement  756   243
clock tree 251   100
global     1835  554
detailed   1551  2090
fill       109   103
ECO        1652  2401
========== ===== =====

Worst paths
~~~~~~~~~~~

The worst setup path at SS and the worst hold path at FF of each mode in r12, from
sign-off's ``setup.rpt`` and ``hold.rpt``:

::

    func     setup SS      -4.0 ps  ft_valid -> u_ft_load.beat[6]_reg  (arrival 1.3819, required 1.3780 ns)
    func     hold  FF      12.1 ps  init_state[29]_reg -> u_bs_front.in_flight[4]_reg  (arrival 0.2293, required 0.2172 ns)
    shift    setup SS    4152.0 ps  u_lat_pack.rd_ptr[1]_reg -> lat_data[56]  (arrival 0.8148, required 4.9668 ns)
    shift    hold  FF      12.1 ps  init_state[29]_reg -> u_bs_front.in_flight[4]_reg  (arrival 0.2293, required 0.2172 ns)
    capture  setup SS      -4.0 ps  ft_valid -> u_ft_load.beat[6]_reg  (arrival 1.3819, required 1.3780 ns)
    capture  hold  FF      12.1 ps  init_state[29]_reg -> u_bs_front.in_flight[4]_reg  (arrival 0.2293, required 0.2172 ns)
    bist     setup SS      -4.0 ps  ft_valid -> u_ft_load.beat[6]_reg  (arrival 1.3819, required 1.3780 ns)
    bist     hold  FF      12.1 ps  init_state[29]_reg -> u_bs_front.in_flight[4]_reg  (arrival 0.2293, required 0.2172 ns)

Function and unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench passes all twelve runs on the gated RTL (``tile_cycles`` 5472 at
three lanes, as before), and sign-off's ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``equiv`` and ``rtl`` passed in r12. ``tb/unit/run_lane.sh`` passes all
15 cases at three, four and five lanes, and ``tb/unit/run_periph.sh`` passes.
``tb/unit/run_sched.sh`` does not build: its own list of RTL files has no clock gate,
so Verilator stops with ``Cannot find file containing module: 'clock_gate'``. It is
locked, so it stays as it is. ``scripts/unit_sched_gated.sh`` runs the same bench
and cases from a copy of that script with the gate added, and all 15 pass (4096
cycles a tile at four lanes).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each script added here failed once on a planted bad input:

* ``scripts/block_power.py``: a missing report, a row of four columns, a memory
  with no figure, and an instance raised by 0.5 mW.
* ``scripts/clock_gating_table.py``: a truncated power report, an unparsed line, a
  register renamed in the list, and a simulator that fails.
* ``scripts/hold_buffers.tcl``: a missing stage database, an unparsed listing line,
  a hold buffer driven by a gate, and a hold instance that is an inverter.
* ``flow/scripts/scan_stitch.tcl``: r10's order (three chains end on ``reg_clk``
  flops), a dropped lockup, a first stage at a chain end, unequal chains, a repeated
  flop and two clock changes in a chain.
* ``scripts/place_survey.tcl``: a missing database and an unplaced one.
* ``scripts/check_floorplan.tcl``: a row of the open list whose item passes.
* ``scripts/unit_sched_gated.sh``: a bench script without the source line it edits.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The memories have typical views only, so power, IR drop and the memory paths are
  estimates.
* The gating table's load shares and the power are averages over the workload run,
  which spends about 39% of its cycles between tiles.
* Capture with the new gates was timed but not simulated with patterns.
* r13 was not run through sign-off. Its figures are the flow's own extraction.
