Latent entropy decoder: integration notes
=========================================

``latdec`` is delivered as one flat hard block in ASAP7, with its SRAM macros
inside and no hierarchy to be timed apart. The chip sees the ports of the
interface notes (*Latent entropy decoder: interface*), three asynchronous clocks,
one reset for each clock, a JTAG TAP that starts the memory self-test, and the
scan chains. The figures here are from run r23 in the run table, the build of
release 1.4 that the hand-off views come from, unless a figure names another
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
measured on r23 by ``scripts/check_clock.tcl``:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     256.4    206.1    181.3
``reg_clk`` 164.4    127.4    109.1
``tck``     78.4     59.4     49.1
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
mode and corner of r23, with setup at least +0.7 ps and hold at least +14.2 ps.

The clock arrivals at the reference registers in ``func`` (the registers nearest
each clock's mean), as sign-off reported them for r23, are:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     207.6    163.6    141.2
``reg_clk`` 142.9    109.6    92.5
``tck``     58.3     44.7     37.1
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

Over the workload of ``test=workload`` (``func``, TT) the block draws 43.7 mW in
r23, with the memories at the specification's figures of 3 mW for a 256x128 or
64x256 and 1.5 mW for a 128x64, and 47.8 mW in sustained decode, the run's eight
tiles back to back. The logic's part comes from sign-off's per-instance power
report. Sign-off's own figure (``power_mw``) adds each memory's specification
figure to the power of the memory's Liberty view, and the kit's placeholder views
already give about 29 mW for the twelve memories. Both figures are estimates,
because the memories have typical views only.

=============================== ============= ============= =================
r23, TT                         workload,     sustained     sustained,
                                specification decode,       sign-off
                                              specification ``power_mw``
=============================== ============= ============= =================
logic                           13.7 mW       17.8 mW       17.8 mW
memories, Liberty views         not counted   not counted   29.2 mW
memories, 3 or 1.5 mW each      30.0 mW       30.0 mW       30.0 mW
block                           43.7 mW       47.8 mW       77.1 mW
=============================== ============= ============= =================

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

The static drop in r23 is 1.33% on VDD (9.3 mV), with ideal supplies at the feed
points and sign-off's 77.1 mW of load in sustained decode, against 2.4%, which is
the specification's 3% at 1.25 times that power. That load is larger than the
47.8 mW of the specification's figures, but the extra part sits at the memories.
It rests on the same memory estimates. The drop of the package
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
them first. In r23 every chain ends on a ``clk`` flop. The order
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
``signoff/latdec.toml`` against the rebuilt release 1.2 block at commit ``093ff44`` for release 1.3. Where the router finds no
access point for a pin of an untouched net (``DRT-1231``), that pin is
disconnected and connected again in the edit file, so that its net is rerouted
with the change. A change that uses spares must still pass the whole sign-off with
its own configuration.

Release 1.4: what the chip receives anew
----------------------------------------

Release 1.4 is a new layout, built from the RTL like releases 1.0 to 1.2, so every
cell may have moved. The pins (layer, shape, place, order) and the outline are
release 1.1's, as the pin check shows, so the top level takes the block without a
change of its floorplan or its grid, but every view is new (run r23): the GDS, the
netlist, the LEF, the SPEF of each corner, the timing models, the mode SDC files and
the scan description.

* After power-up, or any time that ``reg_rst_n`` is low, the core takes no register
  access and holds ``dec_enable`` at 0 until the register side has been reset, in
  either order of the resets and at their minimum lengths (plan, *Clocks and
  resets*). Release 1.3 could carry out an access that nobody made, and count it in
  ``ERR_TABLE``, in about one power-up in 4,000.
* Every path from ``clk`` to ``tck`` (the self-test status) is bounded at one
  ``clk`` period, inside the two cycles by which ``DONE`` follows ``FAIL``. The mode
  SDC files carry the new bound and the one from the ``reg_rst_n`` port into
  ``clk``.
* ``ID`` and IDCODE read as in release 1.3 (0x4C440002, 0x21ADC001).
* The self-test's deferred start of release 1.3 is now in the RTL and the netlist,
  and no spare is used. Every spare of the layout is free.

Known weak points
-----------------

* The margins are +0.7 ps of setup at SS and +14.2 ps of hold at FF in r23. The
  ECO routes the whole block again in each round, and its last extraction is the
  one sign-off reads.
* Clock gates with ``scan_en`` as their test enable hold 7,591 of the 9,155
  functional flops (r19); the 128 spare flops are ungated.
  Capture patterns must model the gates, since a gated register captures only where
  its enable is set.
* The memories have typical views only, so every path through a memory, the power
  and the IR drop are estimates. No SS or FF view of the memories exists to check
  them against.
* The GDS holds the memories as empty cells. Sign-off in r23 checked DRC and LVS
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
