r20 and r21: release 1.3, a metal-only change on release 1.2's block
=====================================================================

Release 1.3 changes the function in metal alone. A self-test request that meets a
tile in progress waits for the tile and its latents, ``MBIST_STATUS.DONE`` falls at
the request, ``ID`` reads 0x4C440002 and IDCODE captures 0x21ADC001. The block is
release 1.2's routed block (r19, ``e7c4dc9``) built again from its own commit, with
21 spares rewired by ``eco/deferred_bist_revision.txt``. r20 is the series of trials
on r19's own block and on a rebuilt base. r21 is the release run.

r20: trials
-----------

Base
~~~~

``e7c4dc9`` was built again by hand (``git archive``, ``make gds`` at
``NUM_THREADS=10``) into a folder of its own, beside the other work, in 1 h 56 min.
Its ``final.def`` was byte for byte r19's, and its GDS equal to r19's once the
stream dates were set to zero (``scripts/check_base.sh``)::

    PASS def_sha256 e6230b3cc7cbc48ef53234793db10e37ea9693ef1aaf0600ad30704457ce26a7
    PASS gds_digest 2814084a2d21f9fd808406eefa22225bee9846ebbcdeff97ad0f767a161fb216

The script fails on a DEF with one changed coordinate and on a GDS with one flipped
bit (both shown once). A dry ``make -n base`` during that build ran the base's
synthesis for real, since the cleared environment had dropped ``-n``: it wrote the
same netlist over the build's own and removed one stamp. The recipe now passes
``-n`` on by hand.

Mapping
~~~~~~~

The resynthesized netlist changes the start term of ``mbist``'s sequencer, the
IDCODE capture of bits 28 and 29, ``ID``'s bits 0 and 1 and ``ctx_fetch``'s enable.
We mapped each cone by hand onto release 1.2's netlist and checked it before any
routing: a scratch script evaluated, from the kit's Liberty functions, the next-state
function of every register that the edits reach (211), in the rewired netlist and in
the new one, with the waiting bit stored inverted in ``spare_37_sdfh1``, exhaustively
up to 16 inputs and on 3,000 random states above. All matched. The first mapping of
IDCODE bit 28 matched the new netlist only in one-hot TAP states, and was replaced by
one that matches in every state. This script is not part of the project; sign-off's
``equiv`` and ``rtl`` are the checks.

Edits on r19's block
~~~~~~~~~~~~~~~~~~~~

Each version ran ``make metal-eco`` on r19's ``final.odb`` (5 threads, beside the
base build):

======= ========================================= ======= ======= ======= ========== ======
version change                                    spares  nets    wire um violations time
======= ========================================= ======= ======= ======= ========== ======
v1      first mapping                             16      48      424.0   0          33 min
v4      with ``buffered`` and ``DONE`` (M1, M3)   21      64      518.2   0          23 min
======= ========================================= ======= ======= ======= ========== ======

v1 stopped after writing its block, on its own check: a spare tie whose every input
was taken had no wire, and the stage counted it as unrouted. Such a net now needs no
wire. On v1's block, sign-off gave ``equiv``, ``rtl``, ``frozen``, ``structure`` and
``crossings`` PASS against the first RTL. Then the bench's first run showed the run
starting with words still in ``lat_pack``'s buffer (M1), and the review asked for
``DONE`` to fall at the request (M3). v2 (a second ``busy`` repeater) was dropped
unrun, since v1's timing needed none, and v3 (with ``buffered``) was stopped in its
routing when the ``DONE`` change came.

The timing stage on v4's block (``make metal-eco-timing``) read, on its own extraction:

::

    metal_eco ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 21.1 mean_clk_ps 204.6
    metal_eco ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 14.1 mean_clk_ps 139.9
    worst_setup_through_change_ps 322.3 net _26968_
    worst_hold_through_change_ps 21.4 net _01026_

The worst setup path through a new net is ``pending[2]`` to ``u_mbist.g_compare[9]``
through ``eco_decoding`` and ``eco_bist_start``, at +404.9 ps at SS. The worst hold
path through a new net is ``run_last`` into the waiting flop's ``D``, +40.1 ps at FF.
The two figures above are paths through existing nets that the change rerouted.

Sign-off on v4's block
~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of ``signoff/latdec.toml`` pointed at v4's block, the new RTL's
netlist and r19's block as the ``frozen`` start, and the whole sign-off ran on it
(4 threads, 74 min beside the release build). Every check passed but ``record``,
which had no row for the scratch configuration's name: 29 passed, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` not applicable. Its figures were r19's
(setup +15.3 ps, hold +14.1 ps, ``power_mw`` 72.891) but wire, 485,510 um against
484,993. ``gatesim`` ran the twelve bench runs, ``test=mbist_defer`` among them, on
the new netlist and on v4's block. On this evidence the release build started.

r21: release run
----------------

A fresh clone of ``093ff44`` into an empty build folder, ``make signoff
NUM_THREADS=10 SIGNOFF_FLAGS=--record`` (started 02:48), then ``signoff run
--release`` on that build, beside ``make handoff RUN=r21``'s views, then ``make handoff
RUN=r21`` again with ``runs/signoff.csv`` restored. Nothing was brought into the
build after it started.

* Base: ``make base`` built ``e7c4dc9`` in 2 h 7 min. ``scripts/check_base.sh``
  passed (DEF and GDS digest as r19's). The rebuilt base's GDS, with this build's
  stream dates, has SHA-256
  ``6567b4a49f5bc425a72663fdafccced2798d4ddf941b469e04cd3c61274ffeb0``.
* ``make metal-eco``: 148 edits, 21 spares used, 64 nets rerouted by the stage's
  count, +518.2 um of wire and +379 vias, 0 router violations, 824 s. The stage's
  timing equalled v4's (above).
* Sign-off run of ``make signoff`` (with ``--record``): SIGNOFF PASS, 29 passed,
  ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. It
  wrote ``runs/signoff.csv``. ``frozen``: ``base_layers``, ``pins``, ``pin_order`` and
  ``outline`` 0 changes each; cells added, removed, resized and moved 0, nets
  rerouted 161 (sign-off counts every net whose wires differ, the neighbours that the
  router moved included). ``equiv`` and ``rtl`` passed against the new RTL and its
  netlist (52,355 cells); ``gatesim`` ran the twelve bench runs on both netlists.
* Own checks: every one passed but ``floorplan``, which stopped reading
  ``build/flow/scan_chains.txt``. A metal-only build has no scan stitch of its own;
  the chains are the base's. The check now takes the base's list in a metal-only
  build (commit after the release commit). Run on r21's final block with the
  base's chains, it passed every item, the 16 chains of 574 to 575 flops among
  them. ``make check-tree-routed`` (own ``tree_routed``) on the 1.3 block:

  ====== ============= ============= ============= ================ ============
  corner clk register  clk memory    clk gate      clock-pin slew   port offset
  ====== ============= ============= ============= ================ ============
  SS     273.2 ps      245.4 ps      241.7 ps      61.7 ps (gate)   27.0 ps
  TT     224.6 ps      199.4 ps      201.2 ps      45.8 ps (gate)   n/a
  FF     201.6 ps      177.6 ps      182.4 ps      37.9 ps (gate)   25.0 ps
  ====== ============= ============= ============= ================ ============

  The tree check's bars are 340 ps at every corner and 55 ps of slew at TT.
* Release run (``signoff run --release``, 39 min beside the views): SIGNOFF PASS, 30
  passed, ``record`` 18 of 18 against the row written above, ``antenna``, ``rebuilt``,
  ``levels`` and ``faults`` not applicable. ``make handoff RUN=r21`` wrote the
  manifest (run r21, commit ``093ff44``, clean) after ``runs/signoff.csv`` was set
  back to the committed file. The scan description equals r19's; the LEF keeps
  r19's pins and outline, and 389 lines of its lower-metal obstructions differ.

Before and after
~~~~~~~~~~~~~~~~

==================================== ===================================== =============================
figure                               r19 (release 1.2)                     r21 (release 1.3)
==================================== ===================================== =============================
setup at SS, every mode              +15.3 ps                              +15.3 ps
hold at FF, every mode               +14.1 ps                              +14.1 ps
worst setup path (func, SS)          ``rd_ptr_next[4]`` to ``slot_s1[15]`` the same
worst hold path (FF)                 ``ftr_ce[0]`` to ``ftr_ce[3]``/SI     the same
``clk`` insertion SS/TT/FF           273.1/224.5/201.5 ps                  273.2/224.6/201.6 ps
clock-pin slew (TT)                  40.0 ps                               40.0 ps
port-register skew (SS)              27.2 ps                               27.0 ps
``power_mw``                         72.889 mW                             72.891 mW
logic power                          13.75 mW                              13.75 mW
IR drop (VDD)                        1.38%                                 1.38%
wire                                 484,993 um                            485,512 um
cells, cell area                     59,920, 8,605.7 um2                   59,920, 8,605.7 um2
hold buffers                         3,355                                 3,355 (no cell added)
SLVT                                 4.7%                                  4.7%
chains                               16 of 574-575, 5 lockups              the same
die, start utilization               40,299 um2, 52.0%                     40,299 um2, 52.0%
synthesized cells                    52,436                                52,355
bench tile cycles                    5472                                  5472
frozen changes                       not judged                            0 in each of four kinds
cells added, removed, resized, moved n/a                                   0, 0, 0, 0
nets rerouted                        n/a                                   64 (stage), 161 (sign-off)
spares used                          0                                     21 (20 gates, 1 flop)
unused spares' reach (five kinds)    22.8/22.1/22.4/21.9/21.7 um           the same
rarer kinds' reach                   23.3 um                               34.2 um (OR2), 32.0 um (AND2)
==================================== ===================================== =============================

The worst path through the change at SS runs from ``u_pass_sched.pending[3]``
through its inverter and the rerouted ``_26968_`` into ``bs_front``'s ``in_flight``
count (+322.3 ps, an existing path on a rerouted net). Through a new net, the worst
is ``pending[2]`` through ``eco_groups_idle_23``, ``eco_decoding`` and
``eco_bist_start`` to ``u_mbist.g_compare[9].chunk_bad[2]`` (+404.9 ps). The worst
hold through the change is ``run_last`` into ``done_reg``'s scan input (+21.4 ps at FF),
and through a new net ``run_last`` into the waiting flop's ``D`` (+40.1 ps).

Spares used
~~~~~~~~~~~

======= ====================================================================
cluster spares
======= ====================================================================
5       ``ao211`` (``ID`` bit 0)
6       ``inv1``, ``nor21``, ``or21`` (IDCODE bits 28 and 29)
10      ``buf2`` (``busy`` repeater)
34      ``nor21`` (groups 2 and 3 idle)
37      ``sdfh1`` (waiting), ``ao221``, ``nand21``, ``inv1``, ``and21``, ``or21``,
        ``ao211``, ``buf2``
39      ``or21`` (``ctx_fetch``'s enable)
41      ``nor21``, ``and21``, ``nand21`` (groups idle, ``busy`` or draining)
42      ``nand21``, ``or21``, ``buf2`` (``lat_pack``'s ``buffered``)
======= ====================================================================

The picture ``doc/images/latdec_metal_eco.png`` (``make picture`` on r21's block)
shows these cells, the rewired cells and the rerouted wires.

Bench changes against ``e7c4dc9``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ====================================================================================================
file, hunk                      change and reason
=============================== ====================================================================================================
``tb/latdec_tb.sv`` @@ -15      ``ID_VALUE`` 0x4C440002, ``IDCODE_VALUE`` 0x21ADC001: the new values
@@ -398, -428                   ``lat_hold_at`` holds ``lat_ready`` low from a chosen word; the random stall sequences are unchanged
@@ -443                         ``last_word_edge``: the ``clk`` edge at which a tile's last word is taken
@@ -1997                        ``test_mbist_defer`` and its tasks (below)
@@ -2012                        ``"mbist_defer"`` in ``run_test``
``design.json``                 the run with tap, mbist and mbist_fault gains ``mbist_defer``; twelve runs still, 983 us simulated
``tb/unit/run_sched.sh``        adds ``rtl/clock_gate.sv`` and a model of its cell, so that it builds again
``tb/unit/periph_tb.sv``        the new ``ID`` and IDCODE values
``scripts/unit_sched_gated.sh`` removed: it stood in for ``run_sched.sh``
=============================== ====================================================================================================

No existing test made a self-test request while decoding, so only the two values
changed in existing checks. ``test=mbist_defer`` covers the idle start (39 weight
rows zeroed by a run stopped 40 edges after the request, 40 in release 1.2), the run
length (2,568 to 2,572 cycles seen), requests in the first pass, at the last symbol
of passes 0 to 2, at the tile's last latent with the port held and released 0 to 5
edges after the request, late in a tile, with the output stalled and the bitstream
stopped, the instruction changed, ``trst_n`` and a second edge while a request
waits (``MBIST_STATUS`` 0x0000 while waiting, one run), and ``rst_n`` clearing a
waiting request. Each check was seen to fail on a bad input (``done`` not cleared at
the request, a March one element short, a second run forced by the bench, ``BUSY``
masked, ``waiting`` kept through ``rst_n``), except the ``rst_n`` case's own checks,
whose failure was hidden behind the latent mismatches that the same fault caused.
On the first draft, before ``buffered``, the test failed on the RTL (the run started
with words still in ``lat_pack``'s buffer), which led to M1's fix. Sign-off's
``coverage`` gave 99.2% of lines and 98.2% of branches, ``mutants`` 28 of 30 and 20
of 20; no mutant of the draw fell in the new logic, so the mutants say nothing of it.
The two survivors (a chip enable of ``u_ft_mem[1]``, ``v_c2`` of lane 2) are known.

Review
~~~~~~

The review's findings M1 to M6 are in *Design review*, *Metal-only change review*:
M1 (wait for the buffered words) and M3 (``DONE`` at the request) changed the RTL and
the edit file before the release build; M2 (the edit file behind the RTL) is closed
by r21's ``equiv`` and ``rtl``; M4 (the self-test notes) and M6 (the plan's wire
table) are documents; M5 (a loaded tile started after the run with ``CTRL.ENABLE``
at 1) is documented, not changed.

Deviations and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff`` ran its sign-off with ``--record``, so r21 has no separate record
  run. The release run compared with the row that it wrote.
* The build driver was stopped while ``make signoff`` ran its own checks, and the
  release run was started by hand as soon as the sign-off run had ended, beside the
  own checks and the views.
* Two commits after ``093ff44`` touch more than documents: the floorplan check's
  chain list in a metal-only build, and ``make picture``'s drawing of the change
  (dont_touch lifted in its scratch session). Neither changes the block.
* The change's timing in the flow and sign-off is on the extracted block at SS, TT
  and FF. No DRC beyond sign-off's deck (85 of 425 windows, as before) and no
  transistor-level LVS beyond sign-off's were run.
* The rebuilt base was compared by its DEF and GDS digest with r19's, which fixes
  its sign-off figures; no separate sign-off run was made on the base.
