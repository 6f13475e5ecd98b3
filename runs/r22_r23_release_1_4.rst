r22 and r23: release 1.4
========================

Release 1.4 is a new layout of the RTL, built from scratch. It mends three faults of
release 1.3. The core could take the register side's power-up request before that
side had been reset, the MBIST status paths into ``tck`` were bounded at 20 ns
although ``DONE`` leads the fail bits by only two ``clk`` cycles, and sign-off took
power and IR drop over the whole workload run, about half of which loads tables and
waits, instead of over sustained decode. r22 is the trial build that found a tree
fault, and r23 the release run.

Register crossing at power-up
-----------------------------

``reset_sync`` delays the assertion of a reset as well as its release, so the
register side's ``request`` and ``ctrl_enable`` keep their power-up values until the
fourth ``reg_clk`` edge after ``reg_rst_n`` falls, about 19.5 ns after a power-up
at the rated clocks. A minimum-length ``rst_n`` (8 ``clk`` cycles) lets the core
leave reset at about 16 ns, and its request and enable synchronizers, cleared by
``rst_n`` alone, then sampled those values. ``C_IDLE`` carried out whatever access
the held fields and staging words described, with ``dec_enable`` at 1: a refused row
write counted in ``ERR_TABLE`` and ``STATUS`` read 0x00000800 although nobody had
made an access.

The core now samples the ``reg_rst_n`` port through a chain of three ``clk`` flops
(``u_reg_reset_core``), and ``reg_if`` holds its request and enable synchronizers
clear while that chain is low. The port into the chain is bounded at one ``clk``
period. The other crossings were worked at power-up in the same way: ``mbist_run``
is a ``tck`` flop that ``trst_n`` clears at once, ``mbist``'s waiting bit is held by
``rst_n`` while its synchronizer flushes, and the acknowledge into ``reg_clk`` is
cleared by ``rst_n`` long before the register side leaves a ``reg_rst_n`` of at
least 8 ``reg_clk`` cycles.

``test=reset_order`` builds the failing state from the ports (a crossing access left
waiting on a core held in ``rst_n``, then ``reg_rst_n`` falling and ``rst_n`` rising
within a ``clk`` cycle or two), and ``tb/fourstate_order_tb.sv`` takes the power-up
order from unknown state. On the RTL of ``76708b3`` (release 1.3) both fail::

    BENCH FAIL test=resets,port_resets,reset_order: 14 errors
    WT row write waiting, ENABLE 1, ...: ERR_TABLE is 0x00000001, expected 0x00000000
    ...: STATUS is 0x00000800, expected 0x00000000
    WT row write waiting, ENABLE 0, ...: WT[11] reads dddcd8f0..., expected the old row
      2223270f... (the abandoned row write was carried out)
    FOURSTATE FAIL [fourstate_order_tb]: 6 problems (no reg_ack for the read of STATUS)

On this RTL both pass, the four-state benches on the RTL, the synthesized netlist and
r23's final netlist. A review of the plan's *Clocks and resets* (*Design review*,
*Power-up and reset review*) raised one further case (P1, a second acknowledge
after ``rst_n`` alone at its minimum), which on the RTL completes no other access
and needs no change, and three wording faults, which the plan and the interface now
correct.

MBIST status into ``tck``
-------------------------

Paths from ``clk`` to ``tck`` were bounded at 20 ns. ``DONE`` rises two ``clk``
cycles after ``FAIL`` and three after the last fail bit, so a layout in which a fail
bit reached the TAP's synchronizer more than about 2.3 ns after ``DONE`` passed
sign-off, and a Capture-DR could read 0x0001 for a failing memory. They are now
bounded at one ``clk`` period (``set_max_delay -ignore_clock_latency``). In r23's
sign-off the 14 status paths have at least 0.912 ns of slack at SS against the
1.176 ns bound, and the new path from the ``reg_rst_n`` port into its chain 1.110 ns.

IR drop at sustained decode
---------------------------

The specification's limit holds at 1.25 times the power of sustained decode, and
the project holds the drop at that power to 2.4%. Sign-off took power over the whole
workload run, 54% of which loads tables and waits between tiles. The bench now prints
``sustained_from_ns`` and ``sustained_to_ns`` (the first words of tiles 1 and 7,
40,317 to 78,928 ns, 46% of the run's ``clk`` cycles) and fails if no stream moves a
beat for 64 cycles between them. Sign-off's ``[power]`` window is set to them, so
``power_mw`` and ``ir`` are those of sustained decode; ``make workload-power``
(``signoff/latdec_workload.toml``) keeps the figure over the whole run for the logic
power target.

====================================== ================ ================
figure                                 r21 (workload)   r23 (sustained)
====================================== ================ ================
``power_mw``                           72.89 mW         77.08 mW
memories (``macro_power_mw``)          59.14 mW         59.24 mW
logic                                  13.75 mW         17.84 mW
``ir_drop_pct`` (VDD)                  1.38%            1.33%
====================================== ================ ================

The drop is lower on a higher load because r23 is a new layout: the cells and their
current sit differently under the same grid and bumps.

r22: trial
----------

r22 built ``bf7e01f`` (the RTL and constraints above) from a fresh clone at
``NUM_THREADS=7``. Global route stopped on the tree check::

    tree grt ss clk port_register_offset_max_ps 57.3 at ftw_wdata[32]_reg/CLK (mean 231.1 ps)
    FAIL grt ss: a clk port register 57.3 ps from the mean, over 53.8

The feature loader's data gate copy ``u_ft_load.u_data_gate.u_icg_clone2`` hung on a
buffer one level above the leaves (through its reach buffer, fed from
``clkbuf_2_1_0_clk``), so its eight port registers were clocked at 161 ps against a
mean of 231 ps at SS. It was the only one of 603 ``clk`` gates at that depth. The
tree stage now counts the tree buffers above every ``clk`` gate and gives a gate
with fewer than most a buffer at its own place (``3f490a4``): one buffer, and the
offset fell to 35.8 ps at the tree stage and 41.2 ps at global route. r22 was
stopped in detailed routing once r23 had reached the same point with the same
global-route figures.

r23: release run
----------------

r23 cloned ``966418d`` into an empty build folder and ran ``make gds power-sources
synth`` at ``NUM_THREADS=8``. The commits after it up to ``1257b23`` change only the
bench, design.json's run list, the four-state script and bench, the sign-off
configuration, the Makefile's sign-off recipe and documents, so ``make signoff`` on
``1257b23`` (fast-forwarded in the same clone) found every layout stage up to date.
A first ``make signoff`` at ``NUM_THREADS=10`` started the ECO again, because the
ECO stage's key holds its command and with it the thread count. It was stopped in
its first minute, before it wrote a database, and the stamp that it had removed was
written back with the key of the ``NUM_THREADS=8`` build (computed by make from the
same files). That run overwrote ``logs/eco.log``; the rounds' reports are intact.

Stage figures:

=========================== ======== ======== ======== ============ =========
stage (r23)                 setup SS hold SS  hold FF  port offset  overflow
=========================== ======== ======== ======== ============ =========
placement (ideal clocks)    -132 ps  n/a      n/a      n/a          n/a
tree                        n/a      n/a      n/a      35.8 ps      n/a
global route                met      +9.0 ps  +5.0 ps  41.2 ps      0
fill (before ECO)           -6.1 ps  -3.6 ps  -7.4 ps  n/a          n/a
ECO round 1                 < 10 ps  +17.4 ps +12.2 ps n/a          n/a
ECO round 2                 +6.7 ps  +30.1 ps +12.5 ps n/a          n/a
ECO round 3 (final)         +0.7 ps  +31.2 ps +14.2 ps n/a          n/a
sign-off                    +0.72 ps +31.2 ps +14.2 ps 40.3 ps      n/a
=========================== ======== ======== ======== ============ =========

The ECO did not reach its setup target of 10 ps in three rounds: each round routes
every net again, and the worst path moved from ``u_lane[0]``'s
``u_param_est.product`` registers (+6.7 ps after round 2) to ``u_lane[1]``'s
``symbol[1]`` (+0.7 ps after round 3). Sign-off's slack check passes at +0.72 ps,
and the flow's margin of +10 ps is a miss of this release.

Sign-off with ``--record``: SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt,
levels and faults not applicable, record written). Own checks: 0 failed, 0 open (scan
description and shift, both four-state benches on RTL and netlist, Vt mix, floorplan,
clock insertion, spares, pins, routed tree). ``make workload-power``: 72.81 mW over
the whole run, 13.66 mW of logic. ``signoff run --release``: SIGNOFF PASS, 29
passed, record 20 of 20. ``make handoff RUN=r23``: manifest with run r23, commit
``f2529af`` (``runs/signoff.csv`` committed), clean.

=================================== ============== ==============
figure                              r21            r23
=================================== ============== ==============
setup at SS                         +15.3 ps       +0.72 ps
hold at FF                          +14.1 ps       +14.2 ps
``clk`` insertion SS / TT / FF      273.2 / 224.6  256.4 / 206.1
                                    / 201.6 ps     / 181.3 ps
clock-pin slew at TT                40.0 ps        38.3 ps
port registers from the mean        27.0 ps        40.3 ps
placed cells                        59,920         59,671
cell area                           8,606 um2      8,572 um2
wire                                485,512 um     482,692 um
scan chains                         574-575, 5     575-576, 4
                                    lockups        lockups
SLVT                                4.7%           4.7%
unused-spare reach, five kinds      22.8 um worst  22.8 um worst
=================================== ============== ==============

Not run or not judged: no separate check that ``reg_req`` held high through
``reg_rst_n`` is served on cleared staging words (documented only); the boundary in
which ``reg_rst_n`` falls one or two ``clk`` edges after ``rst_n`` rises, where the
core may take the waiting access, is not in the bench.
