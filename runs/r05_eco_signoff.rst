r05: ECO stage and sign-off pass
================================

The clone of r04 was brought to each later commit with ``git pull`` and rebuilt by
``make views NUM_THREADS=8``, which found every stage up to fill current by its
content key and ran the ECO stage, GDS and views. ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record`` then ran on the clean clone of ``5e8c6ae``.

ECO stage
---------

The stage reads the filled block, extracts it, repairs slew, capacitance, fanout,
setup and hold on those parasitics, legalizes the new and resized cells with the
others locked, and routes every signal net again from its guides. Three attempts
decided its settings:

============================ ============ ============ ===================== =============
attempt                      cells added  router       flow's timing after   sign-off
============================ ============ ============ ===================== =============
reroute touched nets only    2            936,150      not reached           not run
(r03 block)                               markers
fanout limit 32              956          no marker    SS setup -81.2 ps     not run
fanout limit 100, setup      318          no marker    setup met, FF hold    PASS
margin 5 ps                                            +7.5 ps
============================ ============ ============ ===================== =============

A limit of 32 loads rebuffered 426 nets. Setup repair then saw +1.4 ps, since the
new nets had only wire-load estimates, and the rerouted block came out 81 ps short.
Only two nets exceed 100 loads, one of them the 105-pin select net in ``bs_front``
whose far pins read 0.331 ns of slew while ``repair_design`` found nothing to mend
on it. With that limit the repair put in 18 buffers on 7 nets and 300 hold
buffers, and detailed routing reached no marker after seven iterations.

Sign-off
--------

::

    PASS  rtl          6 of 6 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS latdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +5.3 ps at SS, from ``bs_tvalid`` to a ``bs_front`` skid register,
and hold slack +7.5 ps at FF. The worst slew is 0.289 ns against 0.32, the worst
load 15.2 fF against 23.04. IR drop is 1.55% on VDD and 1.45% on VSS at 77.3 mW.
All 9,158 registers, 1,786 macro inputs and 103 outputs are proved equal to the
RTL. The router and the deck found no marker beyond a stock block's.

The project's own checks passed on the same layout: the scan shift through all 16
chains (566 to 567 flops, 4 lockups), the four-state reset on RTL and netlist,
SLVT at 4.5% of 65,198 cells, the floorplan and scan check, and the insertion delay
of ``clk`` in ``func`` at 324 ps SS, 270 TT and 245 FF against 350.

Not checked here: the memories have typical views only, so power, IR drop and
every path through a memory are estimates, and no timing view of the memories at
SS or FF exists to check them against.
