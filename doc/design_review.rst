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
S5    A 16-bit window slot cannot hold cost, type and pending,  medium    Slot of 32 bits over both memories; newest frame number kept;    bench runs ``errors`` and ``fitter``
      and a late report pairs with the wrong frame                        reports 32 or more frames back dropped and counted               (late reports, 33rd pending frame)
S6    A report near a frame end changes the frame's record      medium    Frame ends, reports, reads and register accesses are executed    bench run ``stalls``
      depending on stalls                                                 one at a time in stream order
S7    Prediction's gate closes while its entry waits for final  high      Decision announces final modes and a block's end a cycle ahead   top assertion ``intra_clocked_when_busy``
      modes, so the mode write-back and the block's end are               (``events_due``), which opens ``en_intra``                       in every bench run
      lost
S8    A frame start clears a context's cost while decision's    high      ``en_decide`` opens on ``apply_open``, a cycle before            top assertion ``decide_clocked_when_busy``;
      gate is closed, and the new frame adds to the old cost              ``ctx_clear``                                                    bench runs ``contexts``, ``workload``
S9    A lane's gate closes with a job in its pipeline, and the  high      Each lane's ``busy`` covers its load and all pipeline stages;    top assertion ``lanes_clocked_when_busy``;
      block's last results never reach decision                           ``lane_work_due`` opens the gate before a load                   bench runs ``quarter``, ``workload``
====  ========================================================  ========  ===============================================================  ==========================================

3 State
=======

The state of each covering test in the ``make signoff`` run at commit
``a5d7c13`` (run 14, release 1.3) is given in the following table. The bench runs are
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
R11   floorplan check, sign-off grid, lvs and drc pass; static IR drop 2.07%
      (VDD) and 2.09% (VSS) against 2.4% over the workload's full-load
      window, with the specified SRAM power
R12   placed slack +38.7 ps at SS (run 02); sign-off setup slack +31.4 ps
      (run 14)
S1    bench ``bist`` passes
S2    bench ``resets`` passes; closed gates are not visible at the ports, so a
      long idle stands in for them
S3    bench ``errors`` passes
S4    bench ``resets`` passes
S5    bench ``errors`` and ``fitter`` pass
S6    bench ``stalls`` passes under four output stall patterns
S7    no assertion fires in any bench run; fails with ``events_due`` left out
S8    no assertion fires in any bench run; fails with ``apply_open`` left out
S9    no assertion fires in any bench run; fails with ``lanes_busy`` left out
====  =========================================================================
