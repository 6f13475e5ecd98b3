r18 and r19: release 1.2 with spare cells and decap
====================================================

Release 1.2 adds spare-cell clusters and decoupling capacitance to the layout of
release 1.1, at the same outline and pins. r18 was the trial of the new stages on
release 1.1's synthesis and floorplan. r19 (commit ``e7c4dc9``, ``NUM_THREADS=10``)
is the release run: a fresh clone into an empty build folder.

r18: the trial of spares and decap
----------------------------------

r18 ran the new stages on r17's synthesis, floorplan and scan swap (the stage keys
matched, so those stages were reused), with the flow changes in the working tree
before they were committed, at ``NUM_THREADS=6`` (8 for its first start). It
stopped four times, and each stop changed the flow:

* The first start stopped in the tree check at the tree stage. The spares stage
  numbered each kind with the result of ``dict incr``, which is the whole counter,
  so spare names held spaces (``spare_41_sdfhsdfh 1``) and the estimate's SPEF
  did not read (``STA-1670 ... syntax error``). The same run showed
  ``ODB-0383 spare_37_tie0 is marked do not touch and will be skipped in global
  connections``: the spares had no supply. Both are fixed in ``2e64891``, which
  joins the supplies before it marks the spares.
* The decap step first used all five decap sizes and gave 32,027 cells on the
  globally routed block, 6,099 of them ``DECAPx1``. With ``DECAPx10``, ``x6`` and
  ``x4`` only, it gives 18,646 cells and 4,402.5 um2, 33% of the 13,509 um2 of free
  row area in gaps of 0.54 um or more (``f2a6ebf``).
* The ECO removed fill and decap at each round and placed the decap again before
  routing. Its second round stopped with ``Signal 11 received`` right after
  legalizing its 120 cells. The first round had left setup at -6.1 ps (SS) and hold
  at +10.6 ps (FF) on its extraction, so a second round was due. A session that
  repeated the removal, the incremental global route and the decap step twice, but
  not the detailed route, did not crash, so the cause was not isolated. The ECO
  now removes only the fill and keeps the decap fixed (``4766d1c``). A session that
  moved 200 buffers onto decap and legalized them showed that the legalizer steps
  around fixed decap (``DPL-0037`` warns, and ``check_placement`` is clean with no
  overlap).

On r18's placed block, sign-off's ``structure``, ``equiv`` and ``rtl`` passed with
the spares in (``--only``, own ``--out``), the early sign-off passed on its
stitched block, and the floorplan check passed (52.0% at the floorplan, 16 chains
of 574 to 575 flops). The tree check passed at both stages (``clk`` registers at
296.9 / 243.5 / 218.0 ps after global routing, gate clock pins at 53.8 ps of slew
at TT against the check's 55 ps). Global routing had no overflow, and detailed
routing ended with no violation (2,143 s). Fill-stage timing equalled r17's in
kind (setup -12.3 ps at SS, hold -7.3 ps at FF before the ECO).

A round of r18's ECO run alone in a fresh session on the block that its first round
had written passed setup and hold repair and legalization (98 cells), so the ECO now
runs each round as a session of its own (``e7c4dc9``). That session was stopped in
its detailed route to free the machine for r19, which ran the same round to its
end. The first release build was started twice before r19, at ``3dbecd3`` (stopped
within minutes, to add the spare picture) and at ``8a410bc`` and ``4766d1c``
(stopped when r18 showed that their ECO would crash in its second round). None of
them reached sign-off.

r19: the release run
--------------------

r19 is a fresh clone of ``e7c4dc9`` into an empty build folder: ``make signoff``
at ``NUM_THREADS=10`` (2 h 5 min for every stage, the sign-off run and the own
checks), then ``make handoff RUN=r19`` to build the views, ``signoff run
--record`` (22 min), ``signoff run --release`` (26 min) and ``make handoff
RUN=r19`` again. Nothing was brought into
the build after it started. ``make signoff``'s own sign-off run failed only
``record``, against r17's figures (cell area 8,605.7 against 8,350.7 um2, wire
484,993 against 473,992 um, and 15,676 excepted endpoints against 15,644), and every
own check passed, the spare check and the pin check among them:

::

    PASS  spares
          PASS spare_area             168.89 um2 of spares, 1.96% of 8605.7 um2 of standard cells, against 1.5 .. 3.0%
          PASS reach_inverter         worst 22.8 um against 30 um, hold12367 to spare_26_inv2
    PASS  pins
          PASS  frozen       3 of 3 items passed, 58 s
    own checks: 0 failed, 0 open

The record run gave SIGNOFF PASS with 28 passed and wrote ``runs/signoff.csv``.
The release run's verdict:

::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   25 of 25 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS latdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The manifest of the hand-off names run r19 and commit ``e7c4dc9`` with a clean
tree. The views were built beside the record run, and ``make handoff`` ran again
after the release run, with ``runs/signoff.csv`` as committed, to write the
manifest.

The ECO ran two rounds, each in its own session. The first added 2,129 cells and
left setup at -4.8 ps at SS on its extraction. The second added 98 and met every
target (setup at least +10 ps, hold +21.1 ps at SS and +14.1 ps at FF, no pin over
0.32 ns of slew). The decap of the route stage stayed in place through both rounds
(4,402.5 um2, 18,646 cells), since the rounds' cells went into the fill's gaps.

Before and after
~~~~~~~~~~~~~~~~

====================================== ====================== ======================
figure                                 r17 (1.1)              r19 (1.2)
====================================== ====================== ======================
starting utilization                   52.0%                  52.0%
die area (um2)                         40,299                 40,299
cells after the ECO                    57,655                 59,920
cell area (um2)                        8,351                  8,606
spare cells / clusters                 none                   1,344 / 64
spare area (um2, share)                none                   168.9 (1.96%)
tie cells of the spares                none                   512 (22.4 um2)
worst reach, inverter / NAND2 / NOR2   n/a                    22.8 / 22.1 / 22.4 um
worst reach, complex / scan flop       n/a                    21.9 / 21.7 um
worst reach, rarer kinds               n/a                    23.3 um (OR2)
decap area (um2) / cells               none                   4,402.5 / 18,646
fill area (um2)                        14,983                 10,322
hold buffers                           3,132                  3,355
scan chains                            566 or 567, 4 lockups  574 or 575, 5 lockups
logic power at the workload, TT (mW)   13.34                  13.75
  clock network (mW)                   5.29                   5.53
  sequential cells (mW)                4.26                   4.40
  combinational cells (mW)             3.79                   3.82
  spares (mW)                          n/a                    0.14
leakage outside the memories (mW)      0.093                  0.097
sign-off ``power_mw`` (mW)             72.47                  72.89
block power, specification's memories  43.34                  43.75
setup slack, SS (ps)                   +24.5                  +15.3
hold slack, FF (ps)                    +13.9                  +14.1
clk insertion SS / TT / FF (ps)        272.8 / 222.1 / 197.6  273.1 / 224.5 / 201.5
worst clock-pin slew at TT (ps)        42.7                   40.0
port registers from the mean (ps)      28.3                   27.2
IR drop VDD (%)                        1.31                   1.38
wire length (um)                       473,992                484,993
SLVT share                             4.9%                   4.7%
====================================== ====================== ======================

Reach, share and counts are ``make check-spares`` on the final block; cells, area,
power, slack, slew and IR are sign-off's; hold buffers come from
``runs/hold_buffers_r19.txt``; insertion from ``scripts/check_clock.tcl``. Sign-off's
cell count leaves the decap out, as it does the fill. The spares draw 0.14 mW,
almost all of it the 128 spare flops' clock pins; the clock network's other
+0.1 mW is the tree's share of them. The decap has no Liberty view and its leakage
is in no figure.

Sign-off's ``placed_cells`` counts the 1,856 spare and tie cells. Without them the
block has 58,064 cells, 409 more than r17, from 223 more hold buffers and the ECO's
other cells. The spare flops add 128 scan hops; 1,500 hold buffers sit on hops
between clock-gate branches (1,408 in r17).

Pins and outline
~~~~~~~~~~~~~~~~

``make pin-reference`` extracted commit ``3275f45`` (release 1.1) with ``git archive``
into ``build/pins/source`` and built it up to its pin stage into
``build/pins/flow`` (under a minute). ``make check-pins`` then ran::

    signoff run signoff/latdec_pins.toml --only frozen -D reference=build/pins/reference.odb \
      -D layout=build/flow/final.odb --out build/signoff/pins

with ``keep = ["pins", "pin_order", "outline"]``, and passed (``PASS frozen 3 of 3
items passed``): every pin of r19 has the layer, shape and place of release 1.1's,
in the same order on each edge, and die and core are the same. The same check
passed against r17's own final layout earlier in the session.

Metal-only dry run
~~~~~~~~~~~~~~~~~~

On a copy of r19's final block (outside the release build), ``make
eco-dry-run-edits`` chose the clock-gate copy
``u_ctx_fetch.g_nbr_slot[1].g_nbr_pos[0].g_nbr[2].u_gate.u_icg_clone1`` and the spare
``spare_39_or21``, 0.82 um from it, and wrote the edits: the copy's ``ENA`` leaves
the enable net ``u_ctx_fetch.g_nbr_slot[1].g_nbr_pos[0].g_nbr[2].load``, the spare's
``A`` joins that net, its output drives the copy's ``ENA`` on a new net, and its
``B`` stays on its tie, standing for the new term of a real fix. ``make metal-eco``
(4 threads) then gave:

====================================== ==========================================
figure                                 r19 dry run
====================================== ==========================================
nets touched and rerouted              3 (the enable net, the new net, the tie net)
wire added                             +1.2 um (+0.85, +0.54, -0.18)
vias added                             -5
router violations                      0
spares used                            1 (``spare_39_or21``)
cells added, moved, resized, removed   0
run time                               1,493 s, nearly all detailed routing
====================================== ==========================================

Sign-off's ``frozen`` check (``signoff/latdec_eco.toml``, ``--only frozen``, its own
``--out``), keeping ``base_layers``, pins, pin order and outline against the copy of
r19's block, passed: ``PASS frozen 4 of 4 items passed`` (cells added, removed,
resized and moved 0). Its ``nets_rerouted`` reads 100, because the router writes the
spaced clock nets back without their taper marks; their segments and vias are
unchanged. With one spare then moved by one site in a copy of the result, the check
failed as it must::

    FAIL  frozen       3 of 4 items passed, 93 s
            fail base_layers: 2 changes: spare_0_sdfh1 (SDFHx1_ASAP7_75t_L gone from 57.24 3.51 MX),
            spare_0_sdfh1 (SDFHx1_ASAP7_75t_L new at 57.294 3.51 MX)

The move was made with these lines in a scratch session, which lift the spare's
fixed status for the move::

    read_db $::env(MOVE_IN)
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set inst [$block findInst spare_0_sdfh1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus FIRM
    write_db $::env(MOVE_OUT)

The same dry run on r18's filled block needed one more edit. The router found no
access point for ``iss_w[99]_reg/SE``, on a net that the change did not touch
(``DRT-1231``). Disconnecting and connecting that pin in the edit file rerouted its
net ``scan_enable_0_270_net`` with the change, and the run then ended with 4 nets
rerouted, no violation and ``frozen`` passing. r19's block did not show it. The
change was not timed, and DRC and LVS were not run on the result.

Review findings
~~~~~~~~~~~~~~~

*Design review*, *Spare cells review*, gives each finding with its failing case and
fix. The runs that cover them:

===== ========================================================================
row   covered in r18 and r19
===== ========================================================================
E1    the dry run above: no cell changed, ``frozen`` with ``base_layers`` passes,
      and fails with one spare moved
E2    ``HB4xp67`` in every cluster (64, spare check); no fix was timed
E3    not covered by a run; the plan's recipe only
E4    open: no spare flop on ``reg_clk`` or ``tck``
E5    ``TIEHIx1`` in every cluster (64, spare check)
E6    ``make check-spares`` passes on r19 and fails on the three planted layouts
      (``tests/spares``: a floating input, a removed cluster, a spare moved by
      one site)
E7    the spares stage's report: 64 clusters, 168.9 um2, 2.18% of the synthesized
      cells and 1.96% of the final cells
E8    the tree check at both stages and ``check_clock.tcl`` on r19 (273.1 ps at SS)
E9    sign-off's cell count leaves decap out (59,920 cells with 18,646 decaps in
      the block)
===== ========================================================================

The tree at each stage
~~~~~~~~~~~~~~~~~~~~~~

=============================== ======== ======== ======== ========= =========
stage (r19)                     SS (ps)  TT (ps)  FF (ps)  slew TT   port SS
=============================== ======== ======== ======== ========= =========
tree, flops                     280.2    227.3    202.0    35.0      25.5
tree, gates                     249.7    204.6    183.9    51.5
tree, memories                  273.6    225.0    201.1    21.7
global route, flops             296.9    243.5    218.0    41.2      28.5
global route, gates             264.8    219.7    199.1    53.8
global route, memories          271.9    222.0    198.1    23.9
routed, flops (own check)       273.1    224.5    201.5    40.0      27.2
=============================== ======== ======== ======== ========= =========

The routed row is ``scripts/check_clock.tcl`` for insertion and sign-off for slew
and port skew; ``make check-tree-routed`` was not run. The gate copies' clock pins
reached 53.8 ps of slew at TT on the global-route estimate, within 1.2 ps of the
check's 55 ps bar, against 26.5 ps in r17; the worst is one ``ctx_fetch``
neighbour-word copy (``g_nbr[1].u_gate.u_icg_clone6``). On the routed block sign-off
read 40.0 ps at most.

Worst paths
~~~~~~~~~~~

The worst setup path at SS and the worst hold path at FF of each mode in r19, from
sign-off's ``slack`` items:

::

    func     setup SS      15.3 ps  u_bs_front.rd_ptr_next[4]_reg -> u_lane[1].u_rans_lane.slot_s1[15]_reg
    func     hold  FF      14.1 ps  ftr_ce[0]_reg -> ftr_ce[3]_reg/SI
    shift    setup SS    4209.8 ps  hp_valid -> hp_head_valid_reg
    shift    hold  FF      14.1 ps  ftr_ce[0]_reg -> ftr_ce[3]_reg/SI
    capture  setup SS      15.3 ps  u_bs_front.rd_ptr_next[4]_reg -> u_lane[1].u_rans_lane.slot_s1[15]_reg
    capture  hold  FF      14.1 ps  ftr_ce[0]_reg -> ftr_ce[3]_reg/SI
    bist     setup SS      15.3 ps  u_bs_front.rd_ptr_next[4]_reg -> u_lane[1].u_rans_lane.slot_s1[15]_reg
    bist     hold  FF      14.1 ps  ftr_ce[0]_reg -> ftr_ce[3]_reg/SI

Setup at SS lost 9.2 ps against r17 on the same kind of path (``bs_front``'s read
pointer into lane 1's rANS slot), with the spare clusters and the decap placed
among the lanes. The output hold with the least margin is a spare flop's scan
output (``spare_10_sdfh2/QN`` to ``scan_out[2]``, +42.7 ps at FF), since spare
flops end some chains. *Flow and sign-off endpoint slack, run r19* gives the
flow's last slack beside sign-off's for the 50 worst endpoints of each mode; it
was made from ``make signoff``'s own sign-off run of the same build. In func,
capture and bist no gap exceeds 2 ps; the 50 flagged shift rows are the shift
mode's own period and budgets, which the flow SDC does not have, as in r17.

Stage times in seconds
~~~~~~~~~~~~~~~~~~~~~~

========== ===== =====
stage      r17   r19
========== ===== =====
synthesis  47    33
spares     n/a   8
placement  256   212
clock tree 135   121
global     492   497
detailed   1119  1304
fill       99    88
ECO        2851  2994
========== ===== =====

r17 ran at 13 threads and r19 at 10, both alone except for r19's dry run, which
shared the machine with the sign-off run. The route stage's time includes the decap
step (under a second).

What did not go as planned, and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO's crash in a second round run in the same session (r18) was worked
  round by running each round in a session of its own. Its cause was not found.
* ``make hold-table`` stopped on r19's build (``logs/eco.log counts the ECO rounds
  more than once``), because each round's session now prints its own line. The
  table was made from a view of the build folder whose ``eco.log`` holds only the
  last such line (``ECO rounds run: 2 of 3``); every other file was the build's own.
  The script was not changed after the release commit.
* The dry run's change was not timed, and DRC and LVS were not run on its result.
  It routed on the copy of the final block, not on a build of its own.
* ``make check-tree-routed`` was not run on r19.
* The drop in the logic's rows at the specification's load, at-speed capture, DRC
  outside the deck's 85 windows and the decap's leakage were not run or measured.
