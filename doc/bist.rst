Latent entropy decoder: memory self-test
========================================

``latdec`` tests its twelve SRAM macros with March C-, run by ``mbist`` on ``clk``
and controlled through ``jtag_tap``, an IEEE 1149.1 TAP on ``tck``, ``trst_n``,
``tms``, ``tdi`` and ``tdo``. All twelve memories are tested at once, and each has
its own fail bit in the status that the TAP reads back. The March elements and the
effect of a run on the decoder are given in the interface notes (*Latent entropy
decoder: interface*, *TAP*). The sequence, its length and the status values
below are taken from the RTL and from the testbench runs ``test=mbist`` and
``test=mbist_fault``, which drive exactly this sequence.

TAP
---

The instruction register has 4 bits and captures ``0001``. Codes are shifted in
least significant bit first. Test-Logic-Reset, entered through ``trst_n`` or five
clocks with ``tms`` high, selects IDCODE.

============ ===== ============= ===================================================
instruction  code  data register captured in Capture-DR
============ ===== ============= ===================================================
IDCODE       0001  32 bits       0x21ADC001 (0x11ADC001 up to release 1.2)
MBIST_RUN    1000  1 bit         0. While this instruction is current, a run is
                                 requested.
MBIST_STATUS 1001  16 bits       the status below once ``DONE`` is set, 0x0000
                                 before that
BYPASS       1111  1 bit         0. Every other code also selects BYPASS.
============ ===== ============= ===================================================

The IDCODE fields are version 0x2 (bits 31:28), part number 0x1ADC (bits 27:12) and
manufacturer 0x000 (bits 11:1), with bit 0 set.

``tdo`` changes on the falling edge of ``tck`` and is sampled on the rising edge.
It is driven to 0 outside Shift-IR and Shift-DR and is never left floating, so the
block's TAP can be placed in a daisy chain but not on a shared ``tdo`` line.

A new instruction becomes current on the falling edge of ``tck`` in Update-IR. The
run request crosses into ``clk`` through a two-flop synchronizer, and a run starts
on each rising edge of the request as seen in ``clk``, one ``clk`` cycle after the
edge or, while the decoder is decoding, once its tile has finished and every latent
has left (interface, *Deferred start*). ``DONE`` falls at the edge. Keeping MBIST_RUN current
does not start a second run. Another instruction must be loaded first, as the
sequence below does when it loads MBIST_STATUS.

Conditions
----------

* ``clk`` runs at 850 MHz with ``scan_en`` and ``test_mode`` at 0 (mode ``bist``).
* ``rst_n`` is high. The self-test is part of the core, so ``rst_n`` stops a run
  and clears its status.
* On the tester the decoder is stopped (``CTRL.ENABLE`` and ``STATUS.BUSY`` at 0),
  and the counts below hold. A request that meets a tile in progress waits for
  it, so no tile is lost, but the run starts later by the tile's remaining time.
* ``trst_n`` is high. A ``trst_n`` pulse during a run leaves the run to finish and
  keeps its status, but selects IDCODE.

A run leaves every memory at zero, so the weight and CDF tables must be loaded
again before decoding.

Sequence
--------

The sequence starts in Test-Logic-Reset, after ``trst_n`` or after five clocks
with ``tms`` high. Each row lists ``tms`` and ``tdi`` for consecutive rising edges
of ``tck``, in order. ``tdi`` is 0 wherever the row does not shift.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 38 12

   * - step
     - ``tms``
     - ``tdi``
     - TAP states entered
     - ``tck`` cycles
   * - enter Run-Test/Idle
     - 0
     - 0
     - Run-Test/Idle
     - 1
   * - load MBIST_RUN
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 0 0 1, 0 0
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR (four shifts, the last
       into Exit1-IR), Update-IR, Run-Test/Idle
     - 10
   * - wait
     - 0 for each cycle
     - 0
     - Run-Test/Idle
     - 10
   * - load MBIST_STATUS
     - 0, 1 1 0 0, 0 0 0 1, 1 0
     - 0, 0 0 0 0, 1 0 0 1, 0 0
     - Run-Test/Idle, then as for MBIST_RUN
     - 11
   * - read the status
     - 0, 1 0 0, fifteen 0 and a 1, 1 0
     - 0
     - Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR (16 shifts, the last into
       Exit1-DR), Update-DR, Run-Test/Idle
     - 22
   * - repeat wait, load and read while ``DONE`` is 0
     -
     -
     -
     - 43 a read

During each instruction shift ``tdo`` carries the captured ``0001``, so it reads
1, 0, 0, 0 on the four shift edges. During the status shift it carries status bit 0
(``DONE``) on the first shift edge and bit 15 on the last. A read before the run
has ended returns 0x0000, and the program simply reads again.

The register port shows the run as well: ``STATUS.BIST_ACTIVE`` is 1 from the start
of the run until ``DONE`` is set.

Length
------

The counts below were taken from the RTL simulation of ``test=mbist`` and
``test=mbist_fault`` at 850 MHz ``clk`` and 50 MHz ``tck`` on release 1.2. Release 1.3
starts the run one ``clk`` cycle later, which adds one to the ``clk`` counts; the
``tck`` counts were not taken again. Each of the 15 whole
runs in those two tests gave the same counts. They are counted from the falling
edge of ``tck`` in Update-IR at which MBIST_RUN becomes current.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - event
     - ``clk`` cycles
     - ``tck`` cycles
   * - March C- starts
     - 4
     -
   * - ``DONE`` set in ``mbist``
     - 2,571 (3.02 us)
     -
   * - ``DONE`` seen by the TAP's synchronizer, first Capture-DR that can read it
     -
     - 154
   * - Capture-DR of the read that returned ``DONE`` in the testbench (its fourth
       read)
     -
     - 157
   * - whole sequence in the testbench, from entering Run-Test/Idle to the end of
       that read
     -
     - 185 (3.7 us)

Of the 2,571 ``clk`` cycles, 2,560 are the March operations, ten for each of 256
addresses. The 64x256 and 128x64 memories are enabled only for the addresses
within their own depth, so all twelve finish within the sweep of the 256-word
memories. The synchronizer and the start take 4 cycles (3 up to release 1.2, one cycle fewer
for the start, which ``test=mbist_defer`` checks), and the last read, its
compare and ``DONE`` take 7. The ``clk`` count does not depend on ``tck``. The
``tck`` counts hold for the two clock rates above. In the testbench the
whole sequence includes two more idle cycles after the instruction load, while
the bench reads ``STATUS.BIST_ACTIVE`` over the register port.

Status
------

``FAIL`` is the OR of the twelve memory bits. Counted from the cycle in which the
run steps to its last read address, the last fail bit is set 4 ``clk`` cycles later,
``FAIL`` 5 and ``DONE`` 7. Each status bit crosses into ``tck`` through its own
synchronizer flop, and every path from ``clk`` to ``tck`` is bounded at one ``clk``
period, so a Capture-DR that sees ``DONE`` also sees every fail bit.

The last column gives the status read
when that memory alone fails, as ``test=mbist_fault`` reads it with a stuck bit
planted in that memory. A run with no failing memory reads 0x0001. With several
failing memories the reading holds ``DONE``, ``FAIL`` and each of their bits.

===== ================================= ================= =========================
bit   meaning                           macro             read with this memory
                                                          alone failing
===== ================================= ================= =========================
0     ``DONE``, the run has ended
1     ``FAIL``, some memory failed
2     ``u_ft_mem[0].u_sram.u_macro``    fakeram_256x128   0x0007
3     ``u_ft_mem[1].u_sram.u_macro``    fakeram_256x128   0x000B
4     ``u_ft_mem[2].u_sram.u_macro``    fakeram_256x128   0x0013
5     ``u_ft_mem[3].u_sram.u_macro``    fakeram_256x128   0x0023
6     ``u_wt_mem.u_macro``              fakeram_256x128   0x0043
7     ``u_grp_mem[0].u_sram.u_macro``   fakeram7_128x64   0x0083
8     ``u_grp_mem[1].u_sram.u_macro``   fakeram7_128x64   0x0103
9     ``u_grp_mem[2].u_sram.u_macro``   fakeram7_128x64   0x0203
10    ``u_grp_mem[3].u_sram.u_macro``   fakeram7_128x64   0x0403
11    ``u_cdf_mem[0].u_sram.u_macro``   fakeram7_64x256   0x0803
12    ``u_cdf_mem[1].u_sram.u_macro``   fakeram7_64x256   0x1003
13    ``u_cdf_mem[2].u_sram.u_macro``   fakeram7_64x256   0x2003
14-15 0 at three lanes
===== ================================= ================= =========================

The instance names are those of the final netlist. The weight memory has no
``u_sram`` level, since it is not instantiated in a generate loop.

What was run
------------

* On the RTL at commit ``b799dd9``: ``scripts/run_bench.sh test=tap test=mbist
  test=mbist_fault`` passed. ``test=mbist`` runs a whole self-test, in which a
  table read over the register port is refused, and reads weight and CDF rows as
  zero afterwards. It then runs one self-test with ``trst_n`` in its middle (it
  finishes and keeps its status) and one with ``rst_n`` in its middle (it stops
  and the status reads 0x0000), and decodes two tiles after loading the tables
  again. ``test=mbist_fault`` plants a
  stuck bit at one address of each memory in turn, checks the reading in the
  table above, and ends with a run that reads 0x0001.
* The sign-off runs r10 and r12 ran ``test=tap``, ``test=mbist`` and ``test=mbist_fault``,
  which share one bench run, on the synthesized and on the final netlist, and all
  passed. The cycle counts above were not taken on the netlists.
* The stuck bits are planted in the testbench's models of the memories. No other
  fault type was simulated, and the memories' timing at 850 MHz rests on their
  typical views only, so the self-test's own paths through the memories are
  estimates.
