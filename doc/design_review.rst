Design review
=============

The plan was reviewed twice before design work, against the requirements alone, by
working concrete cases through it. Each row below is a fault that a case showed, the
change made to the plan, and the bench run or flow run that shows the change holds.
Bench runs are named by their plusargs (``test=NAME``). The status column says
whether that test or run exists and passes on the current design; the README's
results table and ``tb/pending`` and ``signoff/pending`` list every miss.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With a barrier on the whole pass, pass 1's first symbol needs four words of group 0, read one a cycle. Its S1 comes at cycle 14, not 12.
     - No barrier on a whole pass. A written bit per group word, and ``ctx_fetch`` reads the next pair's words ahead with priority over ``lat_pack``.
     - RTL assertions in ``pass_sched`` and ``ctx_fetch`` (no read of an unwritten word, pass start within 12 cycles) in every bench run; ``tile_cycles`` in test=workload
   * - R2
     - medium
     - At five lanes the bound is 3360 cycles and decode takes 3277. Barriers and tile changes cost 104, giving 3381.
     - Passes run back to back, the fixed cost of a tile is at most 64 cycles, and ``bs_front`` reads the next segment's states ahead.
     - ``tile_cycles`` of test=workload at the chosen ``LANES`` (see *Open points*)
   * - R3
     - medium
     - At five lanes the two words of a position pair can complete in one cycle and both need the group memory's single write port, while both lanes read a word.
     - ``lat_store`` holds one word back, and ``bs_front`` serves up to two words a cycle.
     - RTL assertion in ``lat_store`` (no group write dropped or reordered) in every bench run (see *Open points*)
   * - R4
     - high
     - Segment t ends with padding, segment t+1's states arrive and ``bs_tvalid`` pauses. A FIFO count of 4 lets tile t+1 issue on padding and states, and its symbol 0 later finds no word.
     - Credit counts only the issuing segment's renormalization words against that segment's symbols in flight.
     - test=credit against the model; two planted credit faults fail it (see *Open points*)
   * - R5
     - medium
     - ``rst_n`` falls with a beat on ``bs_*``. The synchronized reset reaches the skid buffer three edges later, and two beats are taken and lost.
     - Handshake outputs are forced low from the synchronizer (see S1 below), and the plan gives the window in edges.
     - test=resets, with a port-level assertion that no handshake completes inside the window
   * - R6
     - medium
     - ``tdo`` changes on the falling edge of TCK. Half a period of output delay against the next rising edge leaves no time at all.
     - The half-period budget counts from the falling edge, with ``-clock_fall`` and a written reason.
     - setup and hold on ``tdo`` in every mode and corner of the sign-off run
   * - R7
     - medium
     - Two rows of feature memories in one orientation put one row's pins against the other row's back, with no channel for 534 nets.
     - Feature memories in mirrored pairs about shared channels, and the group memories in mirrored pairs.
     - the floorplan check in CI (pin edges face channels) and a global route with no overflow
   * - R8
     - medium
     - A 50 um array for each rail doubles the supply points and halves the current per bump.
     - One array, VDD and VSS on alternate sites, in the sign-off configuration's sources.
     - the sign-off ``ir`` check at 2.4% with those sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Gating handshake outputs with the raw asynchronous reset puts an untimed path on every output. A reset 50 ps before an edge changes them inside the neighbor's setup window, and ``reg_rst_n`` to ``reg_ack`` cannot close in any case.
     - Ready, valid and ack are gated by the second and third synchronizer flops of their own domain, so outputs change only from their own clock.
     - test=resets (port window), and the sign-off ``constrained`` and ``crossings`` checks
   * - S2
     - high
     - The feature rows fit in 171 um only with the memories turned by 90 degrees, which a single-gate-direction FinFET process cannot build.
     - Memories are placed unrotated or mirrored only. The five 256x128 memories stand side by side in one northern row.
     - the floorplan check in CI (orientation, pin-edge channels)
   * - S3
     - high
     - The issue rule did not wait for the feature buffer. A feature stream that stops after word 100 lets tile t+1 read tile t-1's features from word 101 on.
     - A tile issues only when its feature buffer is complete, and the buffer returns to ``ft_load`` after the tile's last feature read.
     - test=stalls (two long feature-stream pauses after beat 100), checked against the model; a planted fault that skips the wait fails it
   * - S4
     - not given
     - A register write is accepted, or carried out a second time, while only the core is in reset, across the four-phase handshake of request and acknowledge levels.
     - Each side's reset clears only its own level. An access that needs the core waits until the core leaves reset, and one that the core was handling when it reset is carried out again, which is harmless because every core access is idempotent. Staging accesses complete during a core reset.
     - test=resets (a core reset in each cycle of a register crossing), test=port_resets (a core reset in each cycle of a row commit, at four core periods) and test=regs (a staging write during a core reset, reads that wait for the core); a write carried out twice is not told apart (see *Open points*)
   * - S5
     - not given
     - The estimator arithmetic from the sums ``S`` and ``M`` to the scale index ``q`` and the mean ``mu``: the width of the sums, the rounding of negative sums and the clamps.
     - Exact sums, each in 19 bits, floors as arithmetic right shifts, then the clamps, as *Parameter estimation* in the plan gives them.
     - ``q`` and ``mu`` of every symbol against the model in ``tb/unit/run_lane.sh`` at three, four and five lanes; every latent against the model in every bench run; sums near their full range are not reached (see *Open points*)

Clock gating review
-------------------

The plan's *Clock gating* section was reviewed before the RTL change, against the
requirements and the plan alone, for failures at mode changes and against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - The section dropped the enable multiplexer of every gated register. ``lat_store``'s open word fills one byte per symbol, so a write of byte 1 under one gate would also load byte 0 with the wrong value.
     - The open words keep their per-byte selects under the gated clock, as the written bits keep their per-bit set. The plan says so.
     - every latent word against the model in every bench run
   * - G2
     - medium
     - ``bist_active`` does not stop ``lat_pack``. A self-test started while a group drains would load the output buffer from the memories under test and send March data to ``lat_*``.
     - None in the RTL, since the gate does not change this. The plan now gives the self-test's conditions (decoder stopped, ``STATUS.BUSY`` at 0), which the memory self-test description already required.
     - not exercised: every self-test run of the bench starts with the decoder stopped
   * - G3
     - medium
     - The workload run spends about 39% of its ``clk`` cycles between tiles. The load shares and power figures are run averages, and the logic draws about 1.6 times its average while it decodes, so the plan's claim that the ``ir`` check is stricter than the specification everywhere does not hold for the logic's rows.
     - The plan, integration notes and README state which figure is which and list the logic's drop at 1.25 times sustained decode as not run. The gating rule is kept on run averages, which rank the registers the same way.
     - open: no IR run at the specification's load
   * - G4
     - low
     - The section's rule (under half the cycles, at least 32 flops) would gate a lane context register that loads in 30% of cycles, yet the section left those registers ungated without a reason.
     - The rule is restated (under half the cycles and at least 20 uW of idle internal power). Lane context registers are gated in every lane. The queue's context words (61.8%) and ``reg_if``'s read data stay ungated, with reasons.
     - the gated list in the plan against the clock-gating table of r10
   * - G5
     - low
     - The 20 uW bar for registers under 32 flops disagreed with the table's own figure of about 1 uW a flop.
     - The bar is now stated in power (20 uW of idle internal power, about 20 flops).
     - as G4
   * - G6
     - low
     - The section said most flops hold rarely written words and gave no total. The gated registers are 4,070 of 9,155 flops, and ``q_w`` loads in 23% of cycles.
     - The section gives the totals and the load of each register.
     - as G4
   * - G7
     - low
     - The section cited the clock-gating table by its file name.
     - It cites the run record by its title.
     - not applicable

The review also noted that capture needs ``scan_en`` low ahead of the capture
pulse, which no mode times. The plan now states that the tester lowers it at least
one shift period before. It found no fault with the gates' glitch behaviour, the
enable setup budget at the slow corner (about 1,020 ps for the enable path), hold
on the enables at the fast corner, the reset entry and exit cycle by cycle, or the
chain rules. The insertion limit through the gates could not be checked from the
plan and is measured in the run record.

Clock tree review
-----------------

The plan's *Clocking* section, with the gate copies, the trees and the tree
check, was reviewed against the plan's other sections, ``cts.tcl``, the tree
check, the mode constraints and the users of ``clock_gate``, for failures at mode
changes and against the section's budgets. The figures came from the trial that
chose the structure, which stopped at the tree stage. No run was made for the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - G8
     - high
     - The tree check's margins (10 ps, 5 ps, 5 ps) were not measured for this tree. r12's tree moved far more from its tree-stage estimate to the routed block (369.6 to about 337 ps at a memory, 91.4 to 212 ps of slew at TT).
     - The release run reports the tree check's figures at the tree stage, after global routing and on the routed block (``make check-tree-routed``), and the run record compares them. The margins stay until that comparison shows the change.
     - the release run's record and sign-off ``clocks``
   * - G9
     - high
     - Gated flops trail ungated ones by 30 to 60 ps at SS. Port registers under ``ft_load``'s data gate copies are the latest sinks (``ftw_wdata[70]``, 269.3 ps), so the inputs into them need hold buffers at the tree stage (``ft_data`` at -64 ps before repair) and lose that delay from their setup.
     - The ECO repairs setup on the extracted block with the SDC read after the parasitics, which r12 lacked. Balancing the trees by a stage is not done in this release.
     - sign-off ``slack`` (setup on ``ft_*`` at SS) and the hold-buffer table's port class in the release run
   * - G10
     - medium
     - The plan hung memories on the gate tree's leaves while the script takes the nearest leaf of either tree. Three memory buffers share one level-2 net, which then carries 52.5 fF at 54.7 ps of slew at SS, and a memory can run 90 ps before the flops that write it.
     - Every memory now hangs through its own buffer beside its clock pin, one level above the nearest leaf, so it sits at a flop's depth and adds no load to a leaf of gates. No window on its offset from its driving flops is checked.
     - sign-off ``slack`` (setup and hold at memory pins)
   * - G11
     - medium
     - The check compared each port register's late latency with a mean taken at midpoints, about 13 ps too far off for a late register and too near for an early one.
     - The check takes each register at its midpoint latency (trial, SS: 34.8 ps where the late latency read 53.4).
     - the tree check at both stages
   * - G12
     - medium
     - A clock pin without an arrival dropped out of the check, so a memory left off the tree passed.
     - An unclocked register, memory or gate pin, or fewer than twelve memories on the tree, fails the check. A copy of the trial's tree database with ``u_wt_mem``'s clock pin disconnected fails it.
     - the tree check in ``make cts`` and ``make grt``
   * - G13
     - medium
     - The 80 gates become 632 ``ICGx4`` cells, whose clock pins switch on every edge. That adds about 1.3 pF of switching pin load (about 0.5 mW at TT) before their internal power, and the trial's power was not measured.
     - Measured in the release run against r12 (logic power at most 14.6 mW). Smaller gates for small groups are not done in this release.
     - sign-off ``power`` and ``make block-power`` in the release run
   * - G14
     - low
     - *Clock gating* said shift and capture time a change of ``scan_en`` at the gates, but both modes hold ``scan_en`` by case analysis. The 552 copies add their test-enable pins to the scan enable tree after it was built.
     - The tester rule stands as stated (``scan_en`` settles a shift period before the capture pulse). The flow SDC times ``scan_en`` to every gate at half a period, and repair buffers the enable net.
     - the scan shift check on the final netlist (function only, not timed)
   * - G15
     - low
     - The section counted the ungated path's leaf twice, and nothing would notice if the builder built a tree below a gate.
     - The text counts both paths stage by stage. A gated net that drives a buffer is not checked by the flow.
     - not covered

The review found no fault with the copies' pin connections (clock, enable and test
enable are the original's in every mode), the gates' behaviour at a change of
``scan_en``, reset entry and exit through the gates, or the lockup hops from
``reg_clk`` to ``clk`` under the shift-mode tester clock. It did not review the
ECO's handling of the tree, ``reg_clk`` and ``tck`` against a budget (the plan
gives none), enable setup slack at each copy, slew at buffer inputs (up to 59.3 ps
at SS in the trial, which no check judges), or at-speed capture and self-test
through the new memory taps.

Spare cells review
------------------

The plan's *Spare cells and decoupling* section was reviewed against the
requirements, the plan's other sections, the flow scripts and r17's reports, for
failures of the next metal-only change and against the budgets. The review read
the kit's LEF and Liberty for sizes and clock-pin energy. No run was made for the
review. The rows name the trial build r18 and the release run r19.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The section had the ECO stage remove fill and decap and legalize new cells. A spare reconnection made by that stage adds and moves cells, so a metal-only change would fail sign-off's ``frozen`` check on ``base_layers``.
     - A metal-only change has its own stage (``make metal-eco``): no cell added, moved or removed, fill and decap kept, only the named nets rerouted.
     - the dry run on a copy of r19's routed block, judged by sign-off ``frozen`` keeping ``base_layers``, and the same with one spare moved (must fail)
   * - E2
     - medium
     - Spare flops sit on the ungated tree, 30 to 60 ps ahead of gated flops at SS. A new bit feeding a gated register can miss hold at FF, and the mix had no delay cell.
     - One ``HB4xp67`` a cluster. The spares are LVT for setup on ECO wires.
     - the spare check counts the kind; the timing of a real fix is judged at its own sign-off
   * - E3
     - medium
     - An enable feeds all copies of its gate (up to 70 um apart). An x1 spare in front of the longest enable would drive every copy's ``ENA``.
     - The plan makes the change at the enable's source and redrives with the cluster's ``BUFx4f``.
     - not covered by a run; the dry run changes one copy's enable only
   * - E4
     - medium
     - No spare flop is on ``reg_clk`` or ``tck``. A fix in ``reg_if``'s staging logic that needs a state bit would cross into ``clk`` and fail ``crossings``.
     - Not done in this release. ``reg_clk`` spares would change the chains' lockup count and the stitch's clock ends.
     - open
   * - E5
     - medium
     - ``SDFHx1`` has only ``QN`` and no reset, and the cluster had no constant 1, so ``OA21`` or ``OAI22`` could not serve as ``OR2`` or ``NOR2`` without an inverter, and a state bit with enable and clear needs more gates than the text allowed for.
     - A ``TIEHIx1`` spare in each cluster, and the state-bit recipe in the plan.
     - the spare check (kinds and counts)
   * - E6
     - medium
     - Nothing held the final layout to the reach, the area share or the tie rules, and the draft settings already had a tie serving four spares against the section's three.
     - ``make check-spares`` on the final database, run among the own checks, seen to fail on planted layouts. The section now allows four spares and eight inputs a tie.
     - the spare check in r18 and r19, and its planted failures
   * - E7
     - low
     - Several figures were wrong: a cluster is 2.49 um2, not 2.30, 62 clusters would give 2.1% not 1.7%, and r17 stitched 9,069 flops, not 9,155.
     - Figures taken from the spares stage's report. The stage stops if the share leaves 1.5 to 3%.
     - the spares stage's report in r19
   * - E8
     - low
     - The insertion delay of spare flops in the north-east band, the farthest part of the core from the ``clk`` port, was not estimated.
     - The tree check holds them to the same bars as every sink at the tree stage and after global routing.
     - the tree check and sign-off ``clocks`` in r19
   * - E9
     - low
     - Some reasons were wrong: the spares do not match the netlist's mostly RVT gates, tie-cell leakage does not bound a decap's gate leakage, M1 carries no signal wires, and sign-off's cell count might include decap.
     - Reasons corrected in the section. Decap leakage is listed as unmodelled.
     - sign-off's ``placed_cells`` figure in r18 and r19

The review found the reach argument (checkerboard radius 16 um, 22 um after the
added clusters, 24.5 um with the cluster's extent), the tie loads (at most eight
inputs), the spare flops' clock and scan connections, the power, hold-buffer, cell
and start-utilization estimates, the protection from repair (``dont_touch`` on gates,
ties and tie nets, ``FIXED`` flops with every other scan flop on the dont-use list)
and the decap's placement before routing sound.

Metal-only change review
------------------------

The plan's *Metal-only change: deferred self-test and revision* section, the
interface's *Deferred start*, the RTL change, the edit file and release 1.2's final
netlist were reviewed for functional failures of the deferred start and for
failures of the metal change. The review worked the cases cycle by cycle on the
RTL and traced the edited cones in the netlist. It ran no simulation, flow or
sign-off. The rows name the bench run ``test=mbist_defer`` and the release run r21.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - medium
     - ``decoding`` was ``busy`` or ``draining``. ``pending`` falls two cycles after the grant of the tile's last word, while up to four words still wait in ``lat_pack``'s buffer, so with ``lat_ready`` held low the run started with latents not yet taken on the port. The data stayed right, but the specification asks for the run to start only after every latent has left. The bench's first run of ``test=mbist_defer`` showed the same.
     - ``lat_pack`` gives ``buffered`` (``reserved`` not zero) and ``decoding`` includes it, on cluster 42's spares.
     - ``test=mbist_defer`` with the port held at the tile's last word and released 0 to 5 edges after the request; ``equiv`` and ``rtl`` in r21
   * - M2
     - high
     - While the RTL gained ``buffered``, the edit file did not, so the rewired block's start differed from the new netlist with ``reserved`` not zero and ``equiv`` would fail.
     - The edit file follows the RTL; each changed cone was checked against the new netlist before routing.
     - ``equiv`` and ``rtl`` in r21
   * - M3
     - medium
     - After a finished run, a new request that waits for a tile left ``DONE`` at 1, so a host polling ``MBIST_STATUS`` read the last run's result as the new one.
     - ``DONE`` falls at the request edge (``spare_37_ao211`` on ``done_reg``'s clear). The fail bits keep their values until the run starts, and the TAP reads 0x0000 while ``DONE`` is 0.
     - ``test=mbist_defer`` (status read over the TAP while a request waits)
   * - M4
     - medium
     - The memory self-test notes for the chip still gave IDCODE 0x11ADC001, a tile lost on a request, and the release 1.2 cycle counts.
     - The notes give 0x21ADC001, the deferred start and the counts one cycle later.
     - ``test=tap`` and ``test=mbist`` on the RTL and netlists in r21
   * - M5
     - medium
     - With ``CTRL.ENABLE`` left at 1, the tile that ``ft_load`` holds is started after the run on cleared tables and gives meaningless latents and error counts.
     - No change in metal. The interface tells software to clear ``CTRL.ENABLE`` before a request while decoding, and to reload the tables and pulse ``rst_n`` after the run, as after any run.
     - documented only
   * - M6
     - low
     - The plan's wire table left out the ``decoding`` wire to cluster 37 (31 and 33 um).
     - Added to the table.
     - r21's metal-only stage report

Power-up and reset review
-------------------------

The plan's *Clocks and resets*, with the chain that holds the core side of the
register crossing while ``reg_rst_n`` is low, was reviewed against the requirements
and the interface alone, by working resets edge by edge at power-up and in
mid-traffic. The review read no RTL and ran no simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - none
     - ``rst_n`` alone at its minimum length, falling just after the core raised its acknowledge: the core's reset clears the acknowledge after the register side's first synchronizer flop has caught it, the register side completes the access, and the core, out of reset after 8 ``clk`` cycles, can still see the request high and run the access again. The review took the second acknowledge to complete the register side's next read with the first read's data. The case does not hold, because the next access raises its request only once the synchronized acknowledge reads 0, two ``reg_clk`` edges behind the core, and a repeat needs a ``reg_clk`` period longer than about 4 ``clk`` cycles while an acknowledge still rising that late needs one shorter than about 2.
     - None needed.
     - the RTL's handshake (read); no bench test
   * - P2
     - medium
     - The plan kept the held address, write flag and data stable only while the request is high. If they had a reset, a ``reg_rst_n`` whose fourth ``reg_clk`` edge met the core's fourth ``clk`` edge at slow core periods would mix reset and held address bits in the access that the core takes.
     - The held fields have no reset, and the plan says so.
     - the RTL's held fields (read); ``test=port_resets`` steps ``reg_rst_n`` through every ``reg_clk`` cycle of a row write at 5 and 10 ns
   * - P3
     - low
     - The plan's edge counts for the new chain were off by one (no access "from the third edge" against a possible access at the fourth), and the interface named only a row write among the accesses that the core takes before a ``reg_rst_n`` drops them.
     - One count: an access up to the fourth ``clk`` edge after the fall, none from then to the fifth after the rise. The interface lists a row write, a ``CLEAR`` and a refusal counted in ``ERR_TABLE``.
     - ``test=reset_order``, ``test=resets``
   * - P4
     - medium
     - The plan did not say in what order ``DONE`` and the fail bits are set, nor that the self-test request comes from a flop that ``trst_n`` clears.
     - The memory self-test notes and the RTL give both: ``DONE`` rises two ``clk`` cycles after ``FAIL`` and three after the last fail bit, the status paths into ``tck`` are bounded at one ``clk`` period, and ``mbist_run`` is a ``tck`` flop cleared by ``trst_n``.
     - ``test=mbist_fault``; sign-off timing of the ``clk`` to ``tck`` bound
   * - P5
     - low
     - After ``test_mode`` falls, the reset chains and the self-test request flops hold what the last scan pattern left.
     - The integration notes ask for each reset at its minimum length after ``test_mode`` falls.
     - documented only

Open points
-----------

* R4: a planted credit fault that stops subtracting the symbols in flight fails
  ``test=credit`` and ``test=starved``. A second planted fault, in which the credit
  also counts the words of the other open segment, fails only ``test=credit``, in
  its credit case. There the segment ahead ends on three padding words, and the
  bitstream pauses behind the next segment's first line while that tile's first
  symbols need more words than the line holds. The faulty credit lets the tile issue
  on the padding, and a lane reads a missing word.
* R1: in this symbol order the written bits never hold issue back (the nearest
  dependence is 640 symbols back), so a mutant that sets a written bit early
  survives every run. The assertion that no context read returns an unwritten word
  holds in every run, and the pass-start assertion covers the 12 cycles.
* Four mutants of the sign-off draw survive every run. 16 and 30 were tried on the
  bench with the mutation applied by hand, with extra stimulus. 16 inverts the
  clock gate enable of CDF staging word 7. A row is committed only by a write to word 7, which sets the held
  data to that word, so the staged word is right from the edge that raises the
  request, whatever the order of the other writes. 30 inverts the second-stage
  valid of lane 2's estimator, so ``mu`` loads on every edge but that one. ``mu``
  is read only at the end of S2, and it would differ only if the lane's next symbol
  changed the sum at the end of C2, while the issue rule keeps a lane's symbols at
  least four cycles apart. 18 holds a feature memory's chip enable at 1, which
  costs power only, by reasoning. 97 sets a written bit early (R1 above). For none
  of the four is a port stimulus known that the plan allows and that tells it apart.
* A register-port reset that met a row commit wrote an all-zero row at core periods
  of 2.5 ns and slower, in weight and CDF rows, and at 1.176 ns when both resets were
  asserted together. The staging words were cleared while the core could still write
  the row it had taken, and they are now cleared as the reset ends.
  ``test=port_resets`` asserts ``reg_rst_n``, ``rst_n`` and both in every ``reg_clk``
  cycle of a weight and a CDF row write at core periods of 1.176, 2.5, 5 and 10 ns.
  It passes on the current RTL and fails on a copy that clears the words during the
  reset, as the earlier RTL did.
* S4: the crossing sweep of test=resets puts an 8-cycle ``rst_n`` pulse at each of
  48 ``clk`` offsets into 192 accesses (reads of ``CONFIG`` and of both table windows,
  and writes of ``CTRL``), and each access must complete with ``reg_ack`` and the
  right data. The writes put 0 into ``CTRL``, which already holds 0. Since then
  ``test=port_resets`` puts ``rst_n`` into every ``reg_clk`` cycle of a weight and a
  CDF row commit, and each commit must end with ``reg_ack`` and the staged row. A
  write carried out twice is still not told apart from one carried out once, since
  the repeat writes the same row. That a repeat is harmless rests on the plan's
  argument that every core access is idempotent.
* S5: the model's cases reach both clamps of ``q`` and of ``mu`` at every lane count
  (at three lanes, ``mu`` reaches both in the case of test=malformed), and about
  half of the symbols floor a negative sum with a remainder. The unit bench checked ``q`` and
  ``mu`` of every symbol of the three-lane random, malformed, skewed and credit
  cases at commit ``b799dd9``. The sums in every case stay within 25,903 in
  magnitude, while weights and inputs can reach 131,072, so the upper bits of the
  19-bit sums only ever carry the sign.
* R2 and R3 are shown at three lanes only. The sign-off bench cannot change
  ``LANES``, so the four- and five-lane figures come from the unit benches
  (``tb/unit/run_sched.sh`` gives 4096 and 3280 cycles a tile, and
  ``tb/unit/run_lane.sh`` checks every symbol at three, four and five lanes).
* R6, R7 and R8 hold in the sign-off run r10 (see the run table): ``tdo`` meets
  setup and hold in every mode and corner, global route has no overflow, and ``ir``
  reads 1.56% on VDD and 1.45% on VSS against 2.4% with the bump array as sources. The first routed run had missed R8 at 3.92%, with M8 and M9 straps every
  21.6 um; they now come every 5.4 um.
