.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, packets, records and registers of Enkoping-LKA
.. ----------------------------------------------------------------------------

=================================
Enkoping-LKA interface
=================================

1 Ports
=======

Enkoping-LKA has one input stream and one output stream, both AXI4-Stream on
``clk_fab``, a core clock, and test pins. The ports are listed in the
following table. Budgets count from the mean clock arrival at the port
registers. Every input is modeled as driven by ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 5 fF.

===================  ====  =====  ==========  =====  ========================
Port                 Dir   Width  Clock       Edge   Budget
===================  ====  =====  ==========  =====  ========================
``s_axis_tdata``     in    64     clk_fab     west   input 0.500 ns
``s_axis_tuser``     in    2      clk_fab     west   input 0.500 ns
``s_axis_tlast``     in    1      clk_fab     west   input 0.500 ns
``s_axis_tvalid``    in    1      clk_fab     west   input 0.500 ns
``s_axis_tready``    out   1      clk_fab     west   output 0.500 ns
``m_axis_tdata``     out   32     clk_fab     north  output 0.625 ns
``m_axis_tuser``     out   2      clk_fab     north  output 0.625 ns
``m_axis_tlast``     out   1      clk_fab     north  output 0.625 ns
``m_axis_tvalid``    out   1      clk_fab     north  output 0.625 ns
``m_axis_tready``    in    1      clk_fab     north  input 0.625 ns
``clk_fab``          in    1                  west
``rst_fab_n``        in    1      async       west   synchronized
``clk_core``         in    1                  south
``rst_core_n``       in    1      async       south  synchronized
``test_mode``        in    1      static      south
``test_scan_en``     in    1      shift       south  input 3.0 ns in shift
``test_scan_in``     in    8      shift       south  input 3.0 ns in shift
``test_scan_out``    out   8      shift       south  output 3.0 ns in shift
===================  ====  =====  ==========  =====  ========================

Both streams follow AXI4-Stream: a beat transfers in a ``clk_fab`` cycle in
which valid and ready are both high, and a valid beat is never withdrawn or
changed before it transfers. ``test_scan_out`` is low whenever
``test_scan_en`` is low.

2 Input packets
===============

``s_axis_tuser`` gives the packet class on every beat, and the class of a
packet is that of its first beat. The classes are given in the following
table.

=====  ==================  =======  ==========================================
Class  Packet              Beats    Content
=====  ==================  =======  ==========================================
0      pixel block         8        one 8x8 block, a row a beat, row 0 first
1      configuration       1        one command (section 2.2)
2      frame-size report   1        an encoder's report (section 2.3)
3      reserved                     dropped
=====  ==================  =======  ==========================================

2.1 Pixel block
---------------

Beat ``r`` carries row ``r`` of the block, pixel ``x`` in bits 8x + 7 to 8x.
``tlast`` is set on the eighth beat only.

2.2 Configuration
-----------------

Bits 63:60 give the command. The commands are given in the following table.
Unused bits must be zero and are ignored.

=======  ==============  =============================================================
Code     Command         Fields
=======  ==============  =============================================================
0x1      register write  55:48 address, 31:0 data
0x2      register read   55:48 address
0x3      frame start     52:48 stream, 47:32 frame number, 31:30 type, 29:24 QP,
                         23:16 width in blocks (1 to 240), 15:8 height in blocks (1 to 135)
0x4      BIST start      9:0 macro mask (section 5)
0x5      window read     52:48 stream, 36:32 slot
others                   dropped and counted in ``DROPPED``
=======  ==============  =============================================================

The frame type is 0 for I, 1 for P, 2 for a reference B and 3 for a
non-reference B frame.

2.3 Frame-size report
---------------------

Bits 63:58 give the QP the encoder used, 52:48 the stream, 47:32 the frame
number and 31:0 the frame's size in bits.

2.4 Malformed packets
---------------------

A packet of a wrong length (a pixel block whose ``tlast`` is not on its
eighth beat, or a configuration or report packet longer than one beat), a
packet whose class changes between beats, and a packet of class 3 are
dropped up to and including their ``tlast`` beat and counted in ``DROPPED``.
A dropped pixel block does not move the raster position of its frame.

3 Output records
================

``m_axis_tuser`` gives the record class on every beat, and ``m_axis_tlast``
marks a record's last beat. The records are given in the following tables.

Block record, class 0, one beat:

=======  ===========================================
Bits     Field
=======  ===========================================
31:16    block cost, saturated at 65,535
15       split flag
14:12    best 8x8 mode
11:0     final quarter modes, quarter q in bits 3q+2 to 3q
=======  ===========================================

Frame record, class 1, four beats:

=====  =======  ================================================
Beat   Bits     Field
=====  =======  ================================================
0      31       aborted
       30:29    frame type
       28:24    stream
       15:0     frame number
1      31:0     frame cost
2      31:0     predicted frame size in bits
3      28:16    peak fullness of the window, units of 1,024 bits
       12:0     fullness after the frame, units of 1,024 bits
=====  =======  ================================================

An aborted frame record has zero in beats 2 and 3. All bits not listed are
zero.

The output holds up to 8 beats of whole records on the fabric side. While
``m_axis_tready`` is low, records go on filling it, and once it rises the
beats held leave on consecutive ``clk_fab`` cycles.

Read record, class 2, two beats:

=====  =======  ================================================
Beat   Bits     Field
=====  =======  ================================================
0      31:28    command, 0x2 (register read) or 0x5 (window read)
       12:8     stream, for a window read
       7:0      register address, or the slot for a window read
1      31:0     data
=====  =======  ================================================

The data of a window read is the slot's pending bit in bit 31, its type in
bits 30:29, its fullness in bits 28:16 and its x in bits 15:0, or zero for a
stream that is not valid.

4 Registers
===========

Registers are written and read with configuration packets. The registers are
listed in the following table. A write to a read-only register (RO) is
ignored. A read of an unlisted address returns zero, and a write to one is
ignored. Counters (RC) are read-only, 16 bits wide and stop at 65,535. A
write clears a counter and a read does not.

=============  =====================  ======  ============  ==========================================
Address        Name                   Access  Reset         Content
=============  =====================  ======  ============  ==========================================
0x00           ``ID``                 RO      0x4C4B4101    identification, 7:0 the revision
0x01           ``STATUS``             RO                    0 frame open, 1 BIST running, 11:8 LANES
0x02           ``BIST_STATUS``        RO      0             9:0 failing macros, 12 passed, 13 done,
                                                            14 rejected
0x03           ``DROPPED``            RC      0             malformed, reserved or unknown packets,
                                                            frame starts out of range
0x04           ``ORPHAN_BLOCKS``      RC      0             pixel blocks with no open frame
0x05           ``RETIRED``            RC      0             pending frames retired without a report
0x06           ``LATE_REPORTS``       RC      0             reports dropped
0x07           ``ABORTED_FRAMES``     RC      0             frames closed as aborted
0x10           ``DEFAULT_SLOPE``      RW      0x000100      23:0 slope of the default line, two's
                                                            complement, 8 fraction bits (1.0)
0x11           ``DEFAULT_INTERCEPT``  RW      0             17:0 intercept of the default line, two's
                                                            complement
0x12           ``DEFAULT_QP``         RW      26            5:0 QP of the default line
0x13           ``DENOM_MIN``          RW      256           31:0 least denominator for a fitted line
0x20 to 0x3F   ``DRAIN[s]``           RW      0             12:0 buffer drain of stream s a frame,
                                                            units of 1,024 bits
=============  =====================  ======  ============  ==========================================

``BIST_STATUS`` is cleared when a BIST start is applied. At the end of the
march, bit 13 is set, bits 9:0 show each selected macro that failed, and bit
12 is set when none did. A rejected start sets bit 14 only.

5 BIST mask
===========

The bits of the BIST mask select the macros as given in the following table.

====  =============================  ===================
Bit   Macro                          Kind
====  =============================  ===================
0     block FIFO                     fakeregfile_128x64
1     above row                      fakeram_256x64
2     above modes                    fakeram7_64x28
3-6   fitter history 0 to 3          fakeram_256x64
7     fitter sums                    fakeram_256x128
8     predictor window               fakeram_256x128
9     predictor trajectory           fakeram_256x64
====  =============================  ===================

6 Ordering
==========

Block records leave in block order, and a frame's frame record leaves after
its last block record. Frame records leave in frame order, and read records
in the order of their commands. A frame record and the block records of the
next frame, or a read record and block records, may leave in either order.

Where requests meet on one resource, the outcome is given in the following
table.

=======================================================  ===============================================================
Case                                                     Outcome
=======================================================  ===============================================================
Register write during a frame                            takes effect in stream order, at its back-end turn
Report for a key whose refit is running                  executed after the refit, in stream order
Two reports for one frame                                the second is dropped, the slot is no longer pending
Frame start behind queued blocks                         blocks ahead of it keep the previous frame's context
Frame start while a frame is open                        the open frame is closed as aborted
Frame start with both contexts busy                      waits for the older frame end to execute
BIST start while a frame is open                         rejected, ``BIST_STATUS`` bit 14
BIST start with work in flight                           waits for the queue, lanes and decision to drain
Packets behind a BIST start                              held by the parser until the march ends or is rejected
Above-row read beside its write                          column c + 1 is read before block c's bottom row is written
Report for a frame 32 or more frames back                dropped and counted in ``LATE_REPORTS``
Frame end on a still pending slot                        slot overwritten, old frame counted in ``RETIRED``
Frame end 32 or more frames past a pending slot's frame  the slot is no longer pending, its frame counted in ``RETIRED``
Window read during a refit                               executed after it, in stream order
=======================================================  ===============================================================

7 Resets at the ports
=====================

Each reset pin must be held low for at least 16 cycles of the slower of
``clk_core`` and ``clk_fab``. A shorter pulse can leave flops behind a closed
clock gate unreset, or let a transfer be accepted and then cut by a reset
that takes hold late.

While either domain is in reset, and until the reset handshake of the
Enkoping-LKA specification, section 2.2, has completed, ``s_axis_tready`` is
low. ``m_axis_tvalid`` is low then too, except that after a core reset alone
the record already begun is completed first. A transfer offered in the first
cycle after a reset ends is accepted once ``s_axis_tready`` rises.

``s_axis_tready`` falls within 4 ``clk_core`` and then 6 ``clk_fab`` cycles
after ``rst_core_n`` falls, and within 4 ``clk_fab`` cycles after
``rst_fab_n`` falls. Transfers accepted in that time are handled as ones
accepted before the reset, except that after a core reset it is free whether
a frame start among them is the last frame start of the aborted frame
record. After ``rst_core_n`` falls, a record may still begin on ``m_axis`` in
that time, and it is completed.
