Placement trials: the empty north-east band and the lane 1 memory
==================================================================

r10's placement leaves a band of about 98 x 37 um empty in the north-east corner,
east of ``u_wt_mem`` and north of the group memories. We read r10's placed database
and two global placement trials with ``make place-survey`` (``scripts/place_survey.tcl``),
which prints a density map, the cell density of that region by height, where each
lane's own gates sit, the wire of the ``slot_s1`` to ``symbol`` path of every lane
and of the five worst paths, and the route guide length per area once a database
has been routed. A gate belongs to a lane when it lies in the fan-in cone of that
lane's registers and of no other.

Both trials start from r10's ``synth.v`` (the same netlist, compared byte for byte)
and stop at ``place_report``. Timing is the flow's own placement figure, ``func`` at
SS with ideal clocks.

Why the band is empty
---------------------

No blockage, region or padding in the flow covers it. The only blockages are the
2 um halos over the memories. The standard cells fill 34% of the free core area,
so at a placement density of 0.62 close to half of the free area stays empty
whatever happens, and it is left where nothing pulls. The band has no port and no
memory pin edge except the east edge of ``u_wt_mem``, along which a 12 um column
holds 14 to 16% cells. The ``lat_*`` pins sit on the east edge below the band, and
the south part of the region holds ``u_ctx_fetch`` and ``u_lat_pack`` logic (892 and
264 of their registers in r10).

==================== ======= =======
r10, NE region       cells   density
==================== ======= =======
y 133.9 to 166.3 um  275     0 to 2%
y 128.5 to 133.9 um  176     5%
y 106.3 to 128.5 um  6,136   21 to 56%
==================== ======= =======

No lane gate lies in the region in any of the three placements. The lanes sit
along the south edge by their CDF memories, and the boxes that hold 90% of each
lane end below y = 80 um, about 50 um south of the empty part. Routing demand at r10's
global route is low there. The guide length is 13.4 um per um2 of free area in the
region, 37.0 across the core and 60.2 in the box that holds 90% of lane 1.

Where the lane 1 wire goes
--------------------------

Lane 1 is the widest lane (x 50 to 149 um for 90% of its gates, 119 nets over
50 um). Its CDF memory ``u_cdf_mem[1]`` faces west (R0, pins at x = 65.4 um), into
the channel it shares with ``u_cdf_mem[0]``, while the rest of the lane lies east
of it. The lane's ``row`` registers are split between that channel (x 49 to 57 um)
and the lane (x 108 to 118 um). The ``slot_s1`` to ``symbol`` path runs across the
memory and back:

::

    _093938_/Y  AO221x1   (111.2, 11.5)  hpwl 62.5 um  stage 118.0 ps
    _093939_/Y  AOI22x1   ( 53.5, 16.3)  hpwl 54.1 um  stage  71.9 ps
    _093943_/Y  AO21x1    (107.7, 16.3)

r10's congestion map is densest around the north-west corner of ``u_cdf_mem[1]``,
where lanes 0 and 1 meet.

Trials
------

* d050: ``GPL_DENSITY=0.50`` on the command line, nothing else changed.
* flip: ``u_cdf_mem[1]`` placed MY at the same spot, so that its pins face east
  towards lane 1.

====================================== ================== ==================== ============
figure                                 r10                d050                 flip
====================================== ================== ==================== ============
worst setup slack (ps)                 -183.4             -79.1                -212.1
total negative slack (ns)              -4.301             -1.343               -14.683
worst path group                       lane 2 param_est   lane 1, 0 param_est  ``iss_x``
HPWL after detailed placement (um)     410,520            429,853              398,503
placer's weighted routing congestion   1.013              1.009                0.968
NE region density                      16.1%              24.5%                16.8%
lane 0 slot_s1 to symbol (ps / um)     +69.0 / 48         +51.7 / 87           +77.8 / 47
lane 1 slot_s1 to symbol (ps / um)     -61.9 / 212        -48.1 / 193          +22.6 / 44
lane 2 slot_s1 to symbol (ps / um)     +7.1 / 82          -69.3 / 123          +2.8 / 94
lane 1 own nets, total HPWL (um)       34,918             33,754               26,371
lane 1 nets over 50 um                 119                82                   18
====================================== ================== ==================== ============

The lower density fills the region to 24.5%, mostly with ``u_ctx_fetch``, and the
top 20 um stay below 9%. It lengthens the wire by 4.7% and slows the lane 2 path by
76 ps. The better worst slack comes from the ``param_est`` product paths. In r10 these
are deep logic behind a fanout tree with no net over 16 um, so the gain reflects
the resizer's choices in that tree more than the band. The detailed placement step's own
figure under the flow constraints gets worse (TNS -91.8 ns in r10, -182.7 ns in
d050).

Turning ``u_cdf_mem[1]`` pulls lane 1 together (x 105 to 146 um) and removes the
two long stages. Its path gains 84 ps and the design wire drops by 2.9%. The new
worst paths end at ``iss_x`` and run through a chain of fanout buffers with 16 to
74 um nets around (90 to 130, 78 to 100) um, 424 um of wire in all. That layout also
fails the floorplan check:

::

    FAIL macro_channels  u_cdf_mem[0].u_sram.u_macro faces the back of u_cdf_mem[1].u_sram.u_macro

Outcome
-------

We keep r10's settings. The north-east band carries no lane logic and little
routing, and filling it by a lower density trades lane wire for the fanout-tree
paths. The lever for the lane 1 path is the pin side of ``u_cdf_mem[1]``, which
needs a position that passes the channel rule (its back further than the channel
plus tolerance from ``u_cdf_mem[0]``'s pins) and a look at the ``iss_x`` fanout
tree before it can be judged. None of the trials went through clock insertion,
routing or sign-off, so their effect on the sign-off paths is not known.
