.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Enkoping-LKA design review
==========================

1 Method
========

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it step by
step and reported only faults that they could show with a failing case. A
second reading of the plan added the cases S1 to S6, and the review of the
separate clock enables of prediction, lanes and decision added S7 to S9. Every fault was fixed
in the Enkoping-LKA specification before its unit was written. The last
column names the bench run, unit test or flow run that covers the case, and
its state is given in section 3.

The change of release 1.3 that keeps each window slot's block count was
reviewed in the same way, from the requirements, the plan and the changed
sections of this specification alone (curve fitter, predictor, back-end
order, memory BIST and physical plan). Its findings are C1 to C7. C2 and C3
were faults of the text, which now states what the design already did. C4 and
C5 hold in the plan from before the change. C4 is mended in release 1.4, and
C5 stays open. Cases worked
without a fault include a size change with reports outstanding, reports 31
and 32 frames back, frame numbers wrapping at 2^16, 1 x 1 and 240 x 135
frames, an aborted frame (it writes no slot) and the memory map of both
memories. Four further reports were not taken as faults, each for the reason
given:

* The product of yhat and the block count ahead of the second pass was said
  not to fit one stage. It meets setup at SS (+0.046 ns, run 16).
* A 32-bit first-pass sum would wrap at a slope of 2^23 - 1, an intercept of
  2^17 - 1 and an x of 65,535. The multiply-add is 48 bits wide and clamps
  yhat to 65,535 there.
* The clamp of the size to 2^32 - 1 never binds, because 240 x 135 blocks
  give at most 3,397,541,756 bits. It is kept as the formula states it.
* Small frames with a report each take more than 16 cycles a block. Section
  3.2 says so, and the requirement is for the full-load workload.

2 Findings
==========

The findings are listed in the following table.

====  ========================================================  ========  ===============================================================  ==========================================
ID    Failing case                                              Severity  Fix                                                              Covered by
====  ========================================================  ========  ===============================================================  ==========================================
R1    The kit's fakeram models OR a write into the old word,    high      Own overwrite models of all four macro kinds, used in every      tests/model, bench run ``bist``
      so the second write of an above-row pixel reads back                simulation
      wrong and March C- fails on every macro
R2    A frame start reaching control while the previous         high      Non-pixel packets carry a block stamp and act in stream order;   bench runs ``workload``, ``stalls``
      frame's blocks are queued gives them the new QP                     each block carries its frame context through the lanes           (frame start behind a full block FIFO)
R3    A key's first report, or equal costs, divide the          medium    Fallback line below two pairs or under ``DENOM_MIN``; default    bench run ``errors`` (first, two and
      least-squares refit by zero                                         line for a key without a report                                  sixteen equal reports)
R4    A raw frame cost of 240 x 135 blocks needs 31 bits and    medium    Costs and bits normalized per block; the key's last QP kept in   bench run ``workload`` (1 x 1 and
      the size conversion needs a QP                                      its line word                                                    60 x 34 frames at several QPs)
R5    A paced run can never show 16.0 cycles a block            medium    The workload saturates both streams; no frame boundary or        bench run ``workload``,
                                                                          packet costs a cycle                                             ``FIGURE block_cycles``
R6    Root gates that open only for work leave an idle          high      Root enables also open during reset and BIST and reset open;     four-state reset simulation; bench runs
      unit's valid flags unreset and its macros unmarched                 crossing pointers ungated                                        ``resets`` and ``bist``
R7    Stitched scan outputs toggle in ``func`` where the RTL    high      ``test_scan_out`` is ``test_scan_en`` AND the chain tail, tied   equivalence of the placed netlist with
      drives 0                                                            low in the RTL                                                   ``test_scan_en`` at 0
R8    A core reset clears a Gray pointer that the fabric side   medium    Four-phase reset handshake; both sides clear only after the      bench run ``resets`` at several clock
      is still reading                                                    other has stopped                                                phases
R9    A BIST start accepted during a refit is corrupted by      medium    A BIST start waits until the back-end queue, the back end and    bench run ``bist`` (report then BIST
      the refit's write-back                                              the lanes are idle                                               start)
R10   A single-port block FIFO needs 16 accesses a block,       high      Dual-clock 1R1W register file (write on ``clk_fab``, read on     bench run ``workload``
      all of its slots at four lanes                                      ``clk_core``)
R11   Straps under a checkerboard bump row join VDD and VSS     high      VDD and VSS strap pairs; each bump on its own net's strap;       floorplan check; sign-off grid and lvs
                                                                          straps stop at the keep-out
R12   A one-stage 16-input sum tree and scan clock-to-Q leave   medium    750 ps a stage; sum tree over two stages                         placed timing at SS within 50 ps
      only 750 ps, not 830
S1    A BIST start inside an open frame waits for blocks that   high      A BIST start while a frame is open is rejected and shown in      bench run ``bist`` (start inside a frame)
      the parser holds behind it, and the block hangs                     ``BIST_STATUS``
S2    A one-domain reset while the other domain's root gates    high      Crossing pointers, synchronizers and the handshake run on        bench run ``resets`` (resets from idle)
      are closed leaves that side's pointers uncleared                    ungated clocks
S3    A frame that loses a block never completes and holds a    medium    A frame start closes an open frame as aborted; blocks with no    bench run ``errors``
      frame context for ever                                              open frame are dropped and counted
S4    A core-only reset withdraws an offered output beat and    medium    The fabric side completes a begun record before acknowledging;   bench run ``resets`` (core reset with
      cuts a record in two                                                records are published whole; the frame still open gets an        ``m_axis_tready`` low, 0 and 2 beats
                                                                          aborted record                                                   taken)
S5    A 16-bit window slot cannot hold cost, type and pending,  medium    Slot of 48 bits: x and the frame's block count in the window     bench runs ``errors``, ``fitter`` and
      and a late report pairs with the wrong frame                        memory (256x128), pending, type and fullness in the trajectory   ``resize`` (late reports, 33rd pending
                                                                          memory (256x64); newest frame number kept; reports 32 or more    frame, size change)
                                                                          frames back dropped and counted
S6    A report near a frame end changes the frame's record      medium    Frame ends, reports, reads and register accesses are executed    bench run ``stalls``
      depending on stalls                                                 one at a time in stream order
S7    Prediction's gate closes while its entry waits for final  high      Decision announces final modes and a block's end a cycle ahead   top assertion ``intra_clocked_when_busy``
      modes, so the mode write-back and the block's end are               (``events_due``), which opens ``en_intra``                       in every bench run
      lost
S8    A frame start clears a context's cost while decision's    high      ``en_decide`` opens on ``apply_open``, a cycle before            top assertion ``decide_clocked_when_busy``;
      gate is closed, and the new frame adds to the old cost              ``ctx_clear``                                                    bench runs ``contexts``, ``workload``
S9    A lane's gate closes with a job in its pipeline, and the  high      Each lane's ``busy`` covers its load and all pipeline stages;    top assertion ``lanes_clocked_when_busy``;
      block's last results never reach decision                           ``lane_work_due`` opens the gate before a load                   bench runs ``quarter``, ``workload``
C1    The predictor's window and trajectory cannot stay in two  high      None within the requirements. The window is a 256x128 and the    README targets and open items;
      256x64: a slot needs 47 bits (x 16, block count 15,                 trajectory a 256x64, and the departure is listed as a miss       ``predictor_memories`` in
      pending, type 2, fullness 13), and two 256x64 give 32                                                                                ``signoff/pending``
      bits to each of the 1,024 slots
C2    Section 9 let a BIST start run once the back-end queue    medium    A start also waits until the back end has completed its last     bench run ``bist`` (report then BIST
      was empty, so a march could meet a report's refit still             entry with any refit and trajectory, as control does; section 9  start)
      writing the sums memory                                             amended
C3    Section 9 did not say whether a collar compares a march   medium    Section 9 states that a collar compares only the reads that it   bench runs ``bist`` and ``faults`` on the
      read above its macro's depth (address 64 of the 64x28),             passed to its macro                                              RTL and both netlists
      which would fail the macro
C4    A skipped or aborted frame number leaves a stale pending  medium    A completed frame end clears the pending bit of each other slot   bench run ``gaps`` (aborted, skipped and
      slot: with frame 8 unreported and frame 40 aborted, a               whose frame is then 32 or more frames back, and counts the       moved-back frame numbers); back-end unit
      report for frame 40 pairs with frame 8's x, type and                frame in ``RETIRED`` (section 7.2); the slot keeps its type,     bench; model tests
      block count, and frame 8 stays in the trajectory until              fullness and x
      frame 72
C5    floor(bits / 1,024) in the base fullness drops up to      low       None in release 1.3; the case stays open                         none; found by reasoning on section 7.3,
      1,023 bits a report, so with a drain of exactly                                                                                      not run
      ``DRAIN`` units a frame the predicted fullness falls by
      up to one unit a frame against a level buffer
C6    The 256x128 adds 702 um2 of macro, 2.2% of the free       low       The outline stays frozen (the specification's die area). The     floorplan step; floorplan check (placed
      core, to a core frozen before the change, so the                    cells, spare cells and macros start at 55.8% of the frozen       utilization from 53% to 62%)
      floorplan starts above the planned 53%                              core, under its ceiling of 60%
C7    The requirements give the IR power of one 256x128, and    low       Each 256x128 counts at 5 mW, scaled by the highest enable rate   ``make macro-rates``; sign-off ``ir``
      the block now has two                                               of its kind in the workload (the window's)
====  ========================================================  ========  ===============================================================  ==========================================

3 State
=======

The state of each covering test in the ``make signoff`` run at commit
``25a0eb8`` (run 16, release 1.4) is given in the following table. The bench runs are
those of the sign-off bench check.

====  =========================================================================
ID    State
====  =========================================================================
R1    model tests pass; bench ``bist`` and ``faults`` pass on the RTL and on both
      netlists
R2    bench ``workload`` and ``stalls`` pass
R3    bench ``errors`` and ``fitter`` pass (first, equal and 29 distinct reports)
R4    bench ``sizes`` passes with 1 x 1, 60 x 34 and 240 x 135 frames
R5    bench ``workload`` passes, ``block_cycles`` 16.00
R6    bench ``resets`` and ``bist`` pass; the four-state reset simulation reads no
      unknown control output
R7    placed netlist proved equal to the RTL with ``test_scan_en`` at 0
R8    bench ``resets`` passes at core periods of 0.8, 0.9, 1.0, 1.13, 1.3 and 1.37 ns
R9    bench ``bist`` passes
R10   bench ``workload`` passes
R11   floorplan check, sign-off grid, lvs and drc pass; static IR drop 2.09%
      (VDD) and 2.11% (VSS) against 2.4% over the workload's full-load
      window, with the specified SRAM power
R12   placed slack +38.7 ps at SS (run 02); sign-off setup slack +46.4 ps
      (run 16)
S1    bench ``bist`` passes
S2    bench ``resets`` passes; closed gates are not visible at the ports, so a
      long idle stands in for them
S3    bench ``errors`` passes
S4    bench ``resets`` passes
S5    bench ``errors``, ``fitter`` and ``resize`` pass
S6    bench ``stalls`` passes under four output stall patterns
S7    no assertion fires in any bench run; fails with ``events_due`` left out
S8    no assertion fires in any bench run; fails with ``apply_open`` left out
S9    no assertion fires in any bench run; fails with ``lanes_busy`` left out
C1    open, listed as a miss in the README and in ``signoff/pending``
C2    bench ``bist`` passes; section 9 amended
C3    bench ``bist`` and ``faults`` pass on the RTL and on both netlists;
      section 9 amended
C4    bench ``gaps`` passes on the RTL and on both netlists, and failed on the
      RTL of release 1.3; back-end unit bench and model tests pass
C5    open, not run
C6    floorplan at 55.8% of the frozen core; floorplan check passes at 56.6%
      placed
C7    ``make macro-rates`` passes; static IR drop 2.09% (VDD) and 2.11% (VSS)
====  =========================================================================
