r04: rebuilt block from a clean clone
=====================================

``make signoff NUM_THREADS=8`` ran on a fresh clone of ``f433e26`` with an empty
build folder. That commit made four changes against the misses of r03: flops keep
the ``keep`` mark through logic mapping so that equal registers are not merged,
the stacked group memories stand 2.16 um apart, the M8 and M9 straps come every
5.4 um instead of 21.6, and ``repair_design`` runs with a 20% margin after the
clock tree and on the global routes.

Before the run, two checks were tried alone on scratch databases. ``rtl`` on the
new synthesized netlist passed in 144 s, where the old netlist had left 3,284
registers unpaired. ``ir`` on the old routed block with only its grid redrawn read
1.92% on VDD and 1.56% on VSS, against 3.92% and 3.32% before.

Back end
--------

================== ======== ================== ========= =========
stage              time     SS setup WNS / TNS SS hold   FF hold
================== ======== ================== ========= =========
global placement   371 s    -57 / -656 ps      n/a       n/a
clock tree         167 s    -1.0 / -1.1 ps     +17.2 ps  +9.4 ps
global route       606 s    -1.5 / -4.7 ps     +16.9 ps  +8.8 ps
detailed route     2379 s   not timed          not timed not timed
fill, extracted    126 s    met / 0            -2.0 ps   -4.0 ps
================== ======== ================== ========= =========

Global route used 18.2% of the routing resources with no overflow. Its
``repair_design`` found 32 slew violations against the 20% margin and put in 56
buffers, and hold repair added 761 buffers. Detailed routing ended with no
marker after seven iterations, so the gap between the group memories cleared the
two markers of r03.

Sign-off
--------

The whole run ended in SIGNOFF FAIL. ``rtl``, ``routing`` and ``ir`` passed every
item of their own, and failed only because their pending rows were still in place
("nothing fails under the pending row"). The figures that matter:

* ``rtl``: 9,158 of 9,158 registers, 1,786 macro inputs and 103 outputs proved
  equal to the RTL.
* ``ir``: VDD 1.55% (10.9 mV), VSS 1.44%, against 2.4%, at 77.3 mW.
* ``routing``: no opens, shorts or rule violations.
* ``slack``: setup +10.1 ps at SS, hold -4.0 ps at FF on 16 endpoints, from
  ``ftw_wdata`` registers to the feature memories' ``wd_in`` pins.
* ``electrical``: 15 pins over the 0.32 ns slew limit at SS (worst 0.326 ns), 2 at
  TT and 17 at FF, against 120 pins and 0.466 ns in r03.
* ``crossings``: the scan output entry named the ``reg_clk`` registers that ended
  chains in r03. Chains are stitched in placement order, and chain 0 now ended on
  a ``held_wdata`` register, which the entry missed. An entry that takes every
  register into ``scan_out`` passed on this layout.
* ``record``: ``excepted_endpoints`` moved from 15,540 to 15,792.

The own scan shift check failed to start under ``make signoff``, because it took
its chain file from ``SCAN_CHAINS``, which make exports as the chain count. Run by
hand on this layout, it traced all 16 chains (at most 567 flops). The four-state
reset on RTL and netlist and the Vt mix (SLVT 4.5% of 64,880 cells) passed.

The hold and slew misses are what the ECO stage is for, so the next run takes
``final.odb`` from it (r05).
