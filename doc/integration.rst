Latent entropy decoder: integration notes
=========================================

``latdec`` is delivered as one flat hard block in ASAP7, with its SRAM macros
inside and no hierarchy to be timed apart. The chip sees the ports of the
interface notes (*Latent entropy decoder: interface*), three asynchronous clocks,
one reset for each clock, a JTAG TAP that starts the memory self-test, and the
scan chains. The figures here are from run r19 in the run table, the build of
release 1.2 that the hand-off views come from, unless a figure names another
source.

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
between them is inside the block. Each has its own tree. The clock gates are copied
at their flops and sit at the leaves of ``clk``'s tree, and every memory clock pin
hangs on the tree through a buffer of its own (see the plan, *Clocking*), so the
insertion delay of ``clk`` below counts flops, memories and gates. These are the
largest insertion delays from the clock port to any clock pin in ``func``,
measured on r19 by ``scripts/check_clock.tcl``:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     273.1    224.5    201.5
``reg_clk`` 165.0    124.9    105.8
``tck``     81.4     61.5     50.7
=========== ======== ======== ========

In ``shift`` the same tree is used and the check gives at most these figures. The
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
mode and corner of r19, with setup at least +15.3 ps and hold at least +14.1 ps.

The means of the registers' clock arrivals in ``func``, as sign-off reported them
for r19, are:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     204.4    161.5    139.8
``reg_clk`` 139.0    106.5    89.5
``tck``     62.1     47.4     39.5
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
  directly, so the tester controls them. The reset chains and the self-test request
  flops are on the scan chains and keep what the last pattern left, so after
  ``test_mode`` falls each reset must be held low for its minimum length before the
  block is used.
* ``trst_n`` must be released while ``tms`` is high, so that the TAP stays in
  Test-Logic-Reset. The SDC bounds its release by half a ``tck`` period in place of
  recovery and removal checks.
* Each input stream must start again at a tile boundary after ``rst_n``.

Power and supply
----------------

At the workload of ``test=workload`` (eight tiles back to back, ``func``, TT) the
block draws 43.7 mW in r19, with the memories at the specification's figures of
3 mW for a 256x128 or 64x256 and 1.5 mW for a 128x64. The logic's part comes from
sign-off's per-instance power report. Sign-off's own figure (``power_mw``) for the
same run is 72.9 mW, because it adds each memory's specification figure to the
power of the memory's Liberty view, and the kit's placeholder views already give
29.1 mW for the twelve memories. Both figures are estimates, because the memories
have typical views only.

=============================== ============= =======================
r19, workload, TT               specification sign-off ``power_mw``
=============================== ============= =======================
logic                           13.7 mW       13.7 mW
memories, Liberty views         not counted   29.1 mW
memories, 3 or 1.5 mW each      30.0 mW       30.0 mW
block                           43.7 mW       72.9 mW
=============================== ============= =======================

``make block-power`` derives these parts from a sign-off run and fails when they
do not add up to sign-off's figures.

The grid is fed from the bump array of the plan (*Power grid and IR drop*), and
the block's IR drop holds only for that pattern over the block. The supply pins in
the LEF are the M9 straps of VDD and VSS. The array is placed as follows:

* 5 x 3 sites, centred on the die, at x = 22.7 + 50i um (i = 0 to 4) and
  y = 32.1 + 50j um (j = 0 to 2) from the die's lower-left corner. A fourth row
  does not fit the 164.16 um height.
* VDD at the lower-left site, and VDD and VSS on alternate sites from there.
* Each bump moves sideways onto the nearest M9 strap of its rail, by 2.7 um at
  most, and feeds every strap of that rail under its pad, at points 4 um apart
  along the straps. That gives 120 feed points for VDD (eight sites) and 105 for
  VSS (seven sites).

``scripts/bump_sources.py`` draws these points from the grid of each build. With
bumps elsewhere over the block the IR check must be run again with the chip's own
sources.

The static drop in r19 is 1.38% on VDD (9.6 mV), with ideal supplies at the feed
points and sign-off's 72.9 mW of load, against 2.4%. That load is larger than the
43.7 mW of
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
                                      capture. ``scan_en`` must fall at least one
                                      shift period before the capture pulse, and a
                                      clock-gated register captures only where its
                                      enable is set.
``bist``    0           0             March C- on all memories, started and read
                                      through the TAP as the BIST description gives
=========== =========== ============= ===============================================

``tck`` and the TAP are outside the chains and work in every mode. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths, the lockup
latches and the inverting scan flops are described in the plan, *Test*, and the
chain description of each build gives every chain's order and polarity. The flow
ends every chain on a ``clk`` flop, and a chain that holds ``reg_clk`` flops shifts
them first. In r19 every chain ends on a ``clk`` flop, some of them on a spare
flop. The order
follows the placement, so the lengths, and with them the polarity, can change from
one build to the next.

Spare cells and metal-only changes
----------------------------------

The base layers hold 64 spare clusters for a later change in metal alone. Each
cluster holds two ``SDFHx1`` scan flops, two ``INVx2``, ``BUFx2``, ``BUFx4f``,
``HB4xp67``, two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``,
``OA21x2``, ``AO22x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2`` and a
``TIEHIx1`` (all LVT), and eight ``TIELOx1`` ties. Every spare input is tied low
through its cluster's ties. The spare flops are clocked by ``clk``, sit on the scan
chains and load a constant in functional mode, so the chain description lists
them among the flops of their chain. Every spare and tie is named
``spare_<cluster>_<kind><n>`` and is fixed in place. The clusters stand on a 16 um
checkerboard over the standard-cell area, memory channels included, with clusters
added near the memories, and ``spares_plan.txt`` in the build folder gives every
spare's cell, place and tie. The picture ``doc/images/latdec_spares.png`` shows
them among the memories.

A metal-only change is made by ``make metal-eco METAL_ECO_EDITS=eco/<file>`` on the
routed block. The edit file disconnects and connects pins and creates nets. Only
spares and the pins that the change rewires may be touched, and the stage adds,
moves and removes no cell, keeps fill and decap, and routes only the touched nets.
Sign-off's ``frozen`` check, with ``base_layers``, pins, pin order and outline
kept, is configured in ``signoff/latdec_eco.toml`` for a dry run, and in
``signoff/latdec.toml`` against the rebuilt release 1.2 block for release 1.3. Where the router finds no
access point for a pin of an untouched net (``DRT-1231``), that pin is
disconnected and connected again in the edit file, so that its net is rerouted
with the change. A change that uses spares must still pass the whole sign-off with
its own configuration.

Release 1.3: what the chip receives anew
----------------------------------------

Release 1.3 is release 1.2's block with a change in metal alone. Every cell, its
place and orientation, fill, decap and taps are release 1.2's, and only wires and
vias on the signal layers change, on the nets that ``eco/deferred_bist_revision.txt``
touches. The pins (layer, shape, place, order) and the outline are unchanged,
so the top level takes the block without a change of its floorplan or its grid.
The LEF differs from release 1.2's only in its obstruction shapes on the lower
metals, which follow the rerouted wires (run r21).

* New views: the GDS, the netlist, the LEF, the SPEF of each corner, the timing
  models and the mode SDC files as written from the new block (run r21). The scan description is unchanged: the used spare
  flop stays on its chain in its place.
* ``ID`` reads 0x4C440002 and the TAP's IDCODE captures 0x21ADC001 (version 2, part
  and manufacturer unchanged).
* A memory self-test requested through the TAP while the decoder is decoding now
  waits until the tile in progress has finished and every one of its latents has
  left on the latent port, and no new tile starts meanwhile (interface, *Deferred
  start*). ``MBIST_STATUS.DONE`` falls at the request. With the decoder idle, as on
  the tester, a run starts one ``clk`` cycle later than in release 1.2 and takes
  the same number of cycles. Software that starts a run while decoding should clear
  ``CTRL.ENABLE`` first, and must reload the tables and pulse ``rst_n`` after it.
* The change uses 20 spare gates and one spare flop in eight clusters. The unused
  spares keep the reach of the inverter, ``NAND2``, ``NOR2``, complex gate and scan
  flop. ``make check-spares`` lists the used ones.

Known weak points
-----------------

* The margins are +15.3 ps of setup at SS and +14.1 ps of hold at FF in r19. The
  ECO routes the whole block again in each round, and its last extraction is the
  one sign-off reads.
* Clock gates with ``scan_en`` as their test enable hold 7,591 of the 9,155
  functional flops; the 128 spare flops are ungated.
  Capture patterns must model the gates, since a gated register captures only where
  its enable is set.
* The memories have typical views only, so every path through a memory, the power
  and the IR drop are estimates. No SS or FF view of the memories exists to check
  them against.
* The GDS holds the memories as empty cells. Sign-off in r19 checked DRC and LVS
  with the memories taken as their LEF pins, and the kit has no LVS deck, so the
  metal was traced to the cells' pins and no device was extracted. The DRC deck
  ran on 85 of the die's 425 windows.
* The minimum length of ``reg_rst_n`` grows with the core period (6 ``clk``
  cycles), so a chip that slows ``clk`` must hold the register-port reset longer.
* The r10 layout of release 1.0 was stitched before chains were held to ``clk``
  ends, and its chains 0, 1 and 15 end on ``reg_clk`` flops. Its sign-off took those
  scan outputs with a crossing entry that the configuration no longer holds.
* No spare flop is on ``reg_clk`` or ``tck``, and the decap's leakage is in no
  power figure, since the kit gives decap no Liberty view.
* Four mutants of the sign-off draw survive every bench run. The reasons are in
  *Design review*, *Open points*.
