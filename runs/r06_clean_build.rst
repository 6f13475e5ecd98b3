r09 and r10: register-port reset, margins and the clean build
==============================================================

Both runs start from a fresh clone with ``build/`` linked to an empty folder under
``/var/cache``, so every stage ran. r09 built ``b799dd9`` at ``NUM_THREADS=8`` as a
trial of the RTL and flow changes below. r10 built ``79f6f93`` at
``NUM_THREADS=12`` with ``make signoff SIGNOFF_FLAGS="--release --record"`` and then
``make handoff RUN=r10``.

Changes since r08
-----------------

* ``reg_if``: the staging words clear in the cycle after a register-port reset ends,
  and the plan gives that reset's minimum length in both clocks (8 ``reg_clk`` and 6
  ``clk`` cycles). The reason is the failing bench run below.
* ``bs_front``: the skid words load whenever the skid is empty. r08's worst setup
  path (+5.3 ps at SS) ran from ``bs_tvalid`` through the skid load enable, the
  105-load select net that r05 could not mend, to ``skid_data``.
* The die and core come from the settings (r08's 248.346 x 168.480 um die), not
  from the synthesis area.
* The flow SDC sets a fanout limit of 32 for every stage, and the ECO stage has no
  limit of its own.
* Repair margins: 10 ps setup and 15 ps hold at global route, 15 ps and 20 ps in
  the ECO stage.
* ``shift`` times ``clk`` and ``reg_clk`` as one tester clock, so the lockup latches
  get setup and hold checks. The ``scan_out`` crossing entry names only the
  ``reg_clk`` words that end chains.
* After r09: the stitcher keeps synchronizer first stages off the end of every
  segment, and the ECO stage buffers far loads over the slew limit (see r09).

Register-port reset at slower core clocks
-----------------------------------------

``test=port_resets`` asserts ``reg_rst_n``, ``rst_n`` and both in every ``reg_clk``
cycle of a weight and a CDF row write, at the minimum length and longer, with the
core period set by plusarg. On the RTL of r08 it failed at every period (seed 1):

::

    test=resets,port_resets: BENCH FAIL test=resets,port_resets: 3 errors
    ERROR ... CDF[10], both resets 21.30 reg_clk cycles into the row write (minimum length,
      clk 1.176 ns): row reads 0000...0000, expected old 0283280a0000... or staged 3fb07ea7...
    test=port_resets,period_ns=2.5: BENCH FAIL test=port_resets: 6 errors
    ERROR ... WT[35], reg_rst_n 8.77 reg_clk cycles into the row write (minimum length,
      clk 2.500 ns): row reads 0000...0000, expected old d68a375f0000... or staged 956ed16f...
    test=port_resets,period_ns=5: BENCH FAIL test=port_resets: 14 errors
    test=port_resets,period_ns=10: BENCH FAIL test=port_resets: 41 errors

Both resets together wiped a row at 1.176 ns as well, which no earlier run had
tried. With ``09b1d12`` every run passes, at seeds 1 to 4 and at core periods from
1.176 to 30 ns. A copy of ``reg_if`` that clears the words during the reset fails
at all four periods of the sign-off bench.

r09
---

Every stage ran in 1 h 57 min up to the GDS (synthesis 1 min, global placement 9,
clock tree 3, global route 26, detailed route 37, fill 2, ECO 37). Sign-off then
gave SIGNOFF FAIL with 26 checks passed:

::

    FAIL  crossings    14 of 15 items passed, 114 s
            fail synchroniser/u_reg_if.request_reg: u_reg_if.core_done_reg to
            u_reg_if.u_done_sync.sync_meta_reg: stage 1 of 2 (u_reg_if.u_done_sync.sync_meta_reg)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2,
            u_reg_if.done_seen_reg
    FAIL  electrical   13 of 25 items passed, 875 s
            fail slew/func/SS: 16 pins over; worst _069142_/B 0.3404 ns (at most 0.32)
    PASS  slack        84 of 84 items passed, 877 s
    FAIL  record       15 of 18 items passed, 0 s

* The stitcher settled only the end of a chain's last segment. In chain 2 the
  ``reg_clk`` segment ended on the first stage of the acknowledge synchronizer,
  which then drove the lockup latch as well. Every segment now ends on an ordinary
  flop, and the trial stitch of r09's placement moves only that flop and its
  neighbour in chain 2.
* The 16 pins are the far loads of one net, 82 um from its buffer. The filled
  block's own extraction already read 0.367 ns there, and the ECO's
  ``repair_design``, which works from its own wire estimate, left the net alone.
  The ECO stage now reads the violators over 0.288 ns (the limit less the 10%
  margin) on the extracted block and drives them from a buffer at their centroid.
  On r09's filled block that found exactly this net.
* ``record`` failed on cell area, wire length and excepted endpoints, which the
  changes above move. r10 renews the figures with ``--record``.

The margins changed as follows. Slack is the flow's own at each stage, then
sign-off's.

==================================== ================ ================
point                                r08              r09
==================================== ================ ================
placement, setup (ideal clocks)      -57 ps           -183 ps
clock tree, setup / FF hold          -1.0 / +9.4 ps   -0.3 / -1.1 ps
global route, setup / FF hold        -1.5 / +8.8 ps   -4.8 / +10.0 ps
filled, extracted, setup / FF hold   met / -4.0 ps    -22.9 / -4.4 ps
ECO, setup / FF hold                 met / +7.5 ps    +11.4 / +15.0 ps
sign-off, setup SS / hold FF         +5.3 / +7.5 ps   +11.4 / +11.3 ps
hold buffers (tree, route, ECO)      4534, 761, 300   4597, 2112, 3883
cells                                65,198           70,611
==================================== ================ ================

At placement the fanout limit found 440 nets over 32 loads, and the repair put in
677 buffers for them and 16 slew misses. The worst placed path ran through two of
them (``BUFx2`` cells driving 32 loads at 0.18 ns of slew), and the tree's repair
won the loss back. The wider hold
margins put 5,000 more hold buffers in, mostly on scan hops, and took global route
from 10 to 26 minutes.

r10
---

The first r10 build, of ``79f6f93``, stopped in the ECO stage:

::

    far-pin slew: 1 loads of u_cdf_mem[0].u_sram.macro_wdata[240] on eco_slew_0
    Error: eco.tcl, 72 invalid command name "NULL"

The new far-pin step looked the memory's instance up by a name with brackets,
which ``findInst`` does not resolve, and would have put the buffer of a lone far
pin at the pin itself, where it gains nothing. It now takes pin positions from the
pins and puts the buffer halfway between the driver and the far loads' centroid
(``a9688a0``). That build was then brought forward to ``a9688a0``, so that every
stage up to fill was reused by its content key, and gave SIGNOFF PASS with
``--record``. Its figures are in ``runs/signoff.csv``.

``make signoff`` cannot pass ``--release`` and ``--record`` together: sign-off
answers ``CI and releases compare figures with the record; write it in a run of
your own``. The clean build of r10 therefore ran:

1. a fresh clone of ``a9688a0`` with ``build/`` linked to an empty folder,
   ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS="--release --record"``, which built
   every stage, stopped at that sign-off message and ran the project's own checks.
   The clone was then brought to ``c38c893``, which adds only documents and the
   recorded figures, before the GDS was written.
2. ``signoff run signoff/latdec.toml -j 6 --record`` on that build from a second
   clone of ``c38c893``.
3. ``signoff run signoff/latdec.toml -j 6 --release`` on the same build, beside the
   run above.
4. ``make handoff RUN=r10``.

Stage times of the clean build at 12 threads, in seconds: synthesis 51, floorplan
to scan swap 47, global placement 756, scan stitch 10, detailed placement 44, clock
tree 251, global route 1835, detailed route 1551, fill 109, ECO 1652, GDS 16. With
the own checks ``make signoff`` took 7560 s. Each sign-off run took 33 to 34 minutes,
and ``make handoff`` 807 s. The checkpoints from synthesis to the clock tree,
the routed and filled blocks and ``final.odb`` are byte-identical to the first r10
build's. The global-route checkpoint differs in its bytes, with the same timing and
congestion reports.

::

    own checks: scan_description, scan_shift, fourstate_rtl, fourstate_netlist,
                vt_mix, floorplan, clock_insertion: 0 failed, 0 open
    --record:   SIGNOFF PASS latdec: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
    --release:  PASS  record       18 of 18 items passed, 0 s
                SIGNOFF PASS latdec: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

The record run wrote exactly the figures already in ``runs/signoff.csv``.

============================== ============== ==============
figure                         r08            r10
============================== ============== ==============
setup slack, SS                +5.3 ps        +12.9 ps
hold slack, FF                 +7.5 ps        +15.6 ps
worst slew, SS                 0.289 ns       0.301 ns
IR drop VDD / VSS              1.55 / 1.45%   1.56 / 1.45%
``power_mw``, workload (TT)    77.3 mW        77.4 mW
cells after the ECO            65,198         71,007
cell area                      8870 um2       9348 um2
die                            41,841 um2     41,841 um2
global route overflow          0              0
router markers after the ECO   0              0
============================== ============== ==============

``power_mw`` counts each memory by its Liberty view and by the specification's
figure. With the figures alone the block draws 48.3 mW in r10 (18.3 mW of logic,
from ``scripts/block_power.py`` on the record run).

The own checks gave the insertion delay of ``clk`` as 309.7 ps at SS, 252.8 at TT
and 224.9 at FF (350 allowed), SLVT at 4.2% of 71,007 cells, and 16 chains of 566
or 567 flops with 4 lockup latches. ``make handoff RUN=r10`` wrote the 15 views
and the manifest (commit ``c38c893``, clean tree) into ``build/flow/handoff``.

Worst paths
~~~~~~~~~~~

The worst setup path at SS and the worst hold path at FF of each mode, condensed
from the release run's ``setup.rpt`` and ``hold.rpt``:

::

    func     setup SS     12.9 ps  u_lane[1].u_rans_lane.slot_s1[10]_reg -> u_lane[1].u_rans_lane.symbol[1]_reg  (arrival 1.3461, required 1.3590 ns)
    func     hold  FF     15.6 ps  u_ctx_fetch.q_x[19]_reg -> u_lane[0].u_rans_lane.u_param_est.held_x[64]_reg  (arrival 0.2072, required 0.1916 ns)
    shift    setup SS   4163.6 ps  u_lat_pack.rd_ptr[0]_reg -> lat_data[4]  (arrival 0.7953, required 4.9588 ns)
    shift    hold  FF     15.6 ps  u_ctx_fetch.q_x[19]_reg -> u_lane[0].u_rans_lane.u_param_est.held_x[64]_reg  (arrival 0.2072, required 0.1916 ns)
    capture  setup SS     12.9 ps  u_lane[1].u_rans_lane.slot_s1[10]_reg -> u_lane[1].u_rans_lane.symbol[1]_reg  (arrival 1.3461, required 1.3590 ns)
    capture  hold  FF     15.6 ps  u_ctx_fetch.q_x[19]_reg -> u_lane[0].u_rans_lane.u_param_est.held_x[64]_reg  (arrival 0.2072, required 0.1916 ns)
    bist     setup SS     12.9 ps  u_lane[1].u_rans_lane.slot_s1[10]_reg -> u_lane[1].u_rans_lane.symbol[1]_reg  (arrival 1.3461, required 1.3590 ns)
    bist     hold  FF     15.6 ps  u_ctx_fetch.q_x[19]_reg -> u_lane[0].u_rans_lane.u_param_est.held_x[64]_reg  (arrival 0.2072, required 0.1916 ns)

The setup path runs inside lane 1's rANS stage, from the slot register through the
frequency lookup's compare and the state update's carry chain to ``symbol``. The
clock arrives through the lane's clock gate at 0.270 ns and the path takes
1.001 ns:

::

    0.3449 ^ u_lane[1].u_rans_lane.slot_s1[10]_reg/QN (SDFHx1_ASAP7_75t_L)
    0.3814 ^ place7728/Y (BUFx4f_ASAP7_75t_SL)           22 loads
    0.6243 v place5590/Y (BUFx5_ASAP7_75t_SL)
    0.7072 v wire14362/Y (BUFx12f_ASAP7_75t_SL)
    1.0817 v _094328_/Y (OA21x2_ASAP7_75t_R)
    1.3461 ^ _094359_/Y (AO21x1_ASAP7_75t_R)              data arrival
    1.3590                                                data required, slack 0.0129

The hold paths are scan hops and estimator operand loads, each with the hold
buffers that the margins put in. Shift setup is the latent outputs against half
of the 10 ns period.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The memories have typical views only. Every path through a memory, the power
  and the IR drop are estimates.
* The DRC deck ran on 85 of the die's 425 windows, and LVS traced the metal to the
  cells' pins with the memories as their LEF pins and no device extracted.
* Capture was timed but not simulated with patterns, and no ATPG was run.
* The BIST sequence's cycle counts were measured on the RTL only.
