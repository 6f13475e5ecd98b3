r16 and r17: release 1.1 with the clock tree built at its cause
=================================================================

Both runs are fresh clones into an empty build folder, built with ``make signoff``.
r16 (commit ``cfb3434``, ``NUM_THREADS=8``) was the first build of the tree chosen
in r15 and of the 52% outline. Its sign-off run failed on the GDS, and the build
was stopped before its release run. r17 (commit ``3275f45``, ``NUM_THREADS=13``)
is the release run of release 1.1.

r16: the tree on the routed block, and a GDS without the router's patches
---------------------------------------------------------------------------

The tree held on the routed block. Sign-off's ``clocks`` passed every item
(worst clock-pin slew 42.1 ps at TT, against 212 ps in r12), ``slack`` passed
every mode and corner (setup +13.5 ps at SS, hold +12.5 ps at FF), and every own
check passed, the insertion check at 272.7 / 221.9 / 197.4 ps (SS / TT / FF,
``func``). The ECO converged in one round on its own extraction.

Sign-off failed ``routing``, ``drc`` and ``lvs`` on the same cause. The GDS and
the DEF were written after the ECO's last extraction, and extraction drops the
router's patches. The M2 line-end patches were missing, which gave 22,108
``V1.M2.EN.2`` markers, 2,181 ``M3.S.6`` and 338 ``M2.S.6`` in the deck's windows,
seven database wires missing from the GDS, and 6,755 corner-spacing markers in the
routing check. r12's ECO wrote the block before it extracted it, and its deck run
had none of these markers. The ECO now writes the block in each round before the
extraction.

``electrical`` failed on three pins at 0.330 ns of slew at SS against 0.32
(``ftw_wdata[115]_reg/SI``, ``place7795/A`` and one more). They came from the
round's own cells and routing, after the far-pin step had found none on the fill
stage's extraction. A round is now the last one only when no pin is over the slew
limit as well, and the ECO may run three rounds. ``record`` failed as expected,
since the outline changed (die 40,299 um2 against r12's recorded 41,841).

r17: the release run
--------------------

r17 is a fresh clone of ``3275f45`` into an empty build folder: ``make signoff`` at
``NUM_THREADS=13`` (2 h 1 min for every stage, the sign-off run and the own
checks), then ``signoff run --record``, then ``signoff run --release``, then
``make handoff RUN=r17``. The hand-off's views were built beside the record run,
and ``make handoff`` ran again after the release run, with ``runs/signoff.csv`` as
committed, to write the manifest. Nothing was brought into the build after it
started. The release run's verdict:

::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS latdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run before it gave SIGNOFF PASS with 28 passed and wrote
``runs/signoff.csv``. ``make signoff``'s own sign-off run had failed only
``record``, against r12's figures, and every own check passed. The manifest of the
hand-off names run r17 and commit ``3275f45`` with a clean tree.

The README's layout picture (``doc/images/latdec.png``) is r17's ``final.odb``,
drawn by ``make picture``.

Up to the fill stage r17 equals r16 figure for figure. The ECO's first round met
timing (setup at least +10 ps, hold +18.2 ps at SS and +12.5 ps at FF on its
extraction) but counted three pins over 0.32 ns of slew at SS, so a second round
ran: 113 cells, then setup and hold met and no pin over the limit (hold +21.1 ps at
SS and +13.9 ps at FF).

====================================== ====================== ====================== ======================
figure                                 r10                    r12                    r17
====================================== ====================== ====================== ======================
starting utilization                   51.5%                  50.0%                  52.0%
die area (um2)                         41,841                 41,841                 40,299
cells after the ECO                    71,007                 57,977                 57,655
cell area (um2)                        9,348                  8,402                  8,351
hold buffers                           10,649                 3,116                  3,132
  scan hops within one branch          4,536                  1,817                  987
  scan hops between branches or clocks 3,994                  200                    1,408
  lockup hops                          1                      0                      1
  functional paths                     2,028                  1,051                  704
  memory pins                          68                     41                     24
  other                                22                     7                      8
logic power at the workload, TT (mW)   18.28                  12.49                  13.34
  clock network (mW)                   6.34                   4.44                   5.29
  sequential cells (mW)                7.75                   4.26                   4.26
  combinational cells (mW)             4.19                   3.79                   3.79
leakage outside the memories (mW)      0.098                  0.129                  0.093
sign-off ``power_mw`` (mW)             77.42                  71.63                  72.47
block power, specification's memories  48.28                  42.49                  43.34
setup slack, SS (ps)                   +12.9                  -4.0                   +24.5
hold slack, FF (ps)                    +15.6                  +12.1                  +13.9
clk insertion SS / TT / FF (ps)        309.7 / 252.8 / 224.9  353.8 / 291.5 / 260.2  272.8 / 222.1 / 197.6
worst clock-pin slew at TT (ps)        55.0                   212.0                  42.7
port registers from the mean (ps)      n/a                    51.2                   28.3
IR drop VDD (%)                        1.56                   1.52                   1.31
wire length (um)                       527,735                474,072                473,992
SLVT share                             4.2%                   5.2%                   4.9%
====================================== ====================== ====================== ======================

Hold buffers of r17 are the netlist step's count of ``make hold-table``, by class
(the table step stops, see below). Power is sign-off's ``power`` check and
``make block-power``, insertion ``scripts/check_clock.tcl``, the port-register
figure sign-off's ``port_skew`` (worst register from the mean over every corner).
The clock network draws 0.85 mW more than in r12: 632 gate copies whose clock pins
switch on every edge, in place of 80 gates with subtrees below them. The logic
still draws 27% less than in r10, against the target of 20%.

The tree at each stage
~~~~~~~~~~~~~~~~~~~~~~

The tree check's figures (``scripts/check_tree.tcl``) on the tree stage's and the
global-route stage's own estimates, and on the routed block with the ECO's last
extraction (``make check-tree-routed``). Insertion is the latest ``clk`` sink; slew
is the worst clock pin at TT; the port figure is the worst ``clk`` port register
from the mean at SS, each at its midpoint latency.

=============================== ======== ======== ======== ========= =========
stage                           SS (ps)  TT (ps)  FF (ps)  slew TT   port SS
=============================== ======== ======== ======== ========= =========
tree, flops                     273.7    221.3    195.7    33.7      30.8
tree, gates                     242.3    198.0    176.9    24.5
tree, memories                  262.2    211.2    186.0    20.8
global route, flops             290.1    234.8    208.1    42.6      30.4
global route, gates             248.2    204.2    183.6    26.5
global route, memories          270.0    219.3    194.7    22.6
routed, flops                   272.8    222.1    197.6    42.7      28.3
routed, gates                   230.8    191.2    172.6    24.9
routed, memories                243.9    197.4    175.2    20.1
=============================== ======== ======== ======== ========= =========

From global route to the routed block the latest sink came 17 ps earlier and the
worst slew moved by 0.1 ps, so the check's margins of 10 ps and 5 ps held; the
global-route estimate of the clock wires is pessimistic here. The latest sinks
are the flops of lane 1's rANS stage (``final_state``, ``slot_s1``), under their
gate copies, and the slowest clock pin is one of them.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The run record *Flow and sign-off endpoint slack, run r17* sets the flow's last
timing of the 50 worst setup and 50 worst hold endpoints of each mode beside the
release run's. In func, capture and bist no gap exceeds 0.09 ps; the
flow's last report names sign-off's worst setup endpoint with the same slack
(+24.48 ps). The 50 flagged shift rows are the shift mode's own period, uncertainty
and budgets, which the flow SDC does not have, as the table's Causes section shows.

Worst paths
~~~~~~~~~~~

The worst setup path at SS and the worst hold path at FF of each mode in r17, from
sign-off's ``setup.rpt`` and ``hold.rpt``:

::

    func     setup SS      24.5 ps  u_bs_front.rd_ptr[2]_reg -> u_lane[2].u_rans_lane.final_state[1]_reg  (arrival 1.2793, required 1.3038 ns)
    func     hold  FF      13.9 ps  rows256_addr[3]_reg -> u_ft_mem[3].u_sram.u_macro  (arrival 0.2125, required 0.1986 ns)
    shift    setup SS    4168.8 ps  u_lat_pack.rd_ptr[0]_reg -> lat_last  (arrival 0.7528, required 4.9216 ns)
    shift    hold  FF      13.9 ps  rows256_addr[3]_reg -> u_ft_mem[3].u_sram.u_macro  (arrival 0.2125, required 0.1986 ns)
    capture  setup SS      24.5 ps  u_bs_front.rd_ptr[2]_reg -> u_lane[2].u_rans_lane.final_state[1]_reg  (arrival 1.2793, required 1.3038 ns)
    capture  hold  FF      13.9 ps  rows256_addr[3]_reg -> u_ft_mem[3].u_sram.u_macro  (arrival 0.2125, required 0.1986 ns)
    bist     setup SS      24.5 ps  u_bs_front.rd_ptr[2]_reg -> u_lane[2].u_rans_lane.final_state[1]_reg  (arrival 1.2793, required 1.3038 ns)
    bist     hold  FF      13.9 ps  rows256_addr[3]_reg -> u_ft_mem[3].u_sram.u_macro  (arrival 0.2125, required 0.1986 ns)

Stage times in seconds (r12 at 7 threads beside another build, r17 at 13 threads
alone):

========== ===== =====
stage      r12   r17
========== ===== =====
synthesis  39    47
placement  243   256
clock tree 100   135
global     554   492
detailed   2090  1119
fill       103   99
ECO        2401  2851
========== ===== =====

The ECO ran two rounds in r17 and one in r12.

What did not go as planned, and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make hold-table`` stops on r17 (``no BUFx2_ASAP7_75t_R hold buffer in
  6_1_fill.odb, so its delay is not measured``): the ECO's second round put one
  ``BUFx2`` cell on a hold path, and the table measures each master's delay on the
  fill stage's database. Its netlist step's count by stage, class and master stands
  in above. After the release, the script was made to count each ECO round as a
  stage and to measure masters on the ECO's output too, and
  ``runs/hold_buffers_r17.txt`` is its table of r17 (3,132 buffers, as counted here).
* The table of the flow's and sign-off's slack said in its generated note that
  the ECO read its SDC before the parasitics. That held up to r12; r16 and r17
  read it after. The note was corrected after the release and the table generated
  again with the same figures.
* The clock-gating table of r17 (``runs/clock_gating_r17.rst``) was made from the
  same RTL as r12's and this run's power report.
* The tree check's margins were not measured on more than this build.
* The drop in the logic's rows at the specification's load, at-speed capture
  through the gate copies, and DRC outside the deck's 85 windows were not run.
