.. ----------------------------------------------------------------------------
.. 05_signoff.rst
.. Whole sign-off run on the densified power grid
.. ----------------------------------------------------------------------------

===============================================
Run 05: whole sign-off on the new power grid
===============================================

The layout was rebuilt from the same RTL with the power grid of commit
``b60afe6`` (``make finish``, 4 minutes at 8 threads, no router DRC marker,
flow setup slack +15.6 ps), and the whole sign-off was run with
``--record``, which wrote ``runs/signoff.csv``. The project's own target
checks ran on the same layout (``make targets``).

Verdict
=======

DRC now passes on the windows the deck checked (75 of the die's 374,
drawn at random by the check; 54,389 markers lie in the 14 rules that stock
blocks break too). The other layout, timing and logic checks pass as in run
04. Two checks still fail:

.. code-block:: text

   FAIL  ir      drop/VDD: 3.4578 % (at most 2.4), 21.8 mV at u_intra.u_above_mode.u_macro (8.395, 55.536)
                 drop/VSS: 3.874 % (at most 2.4), 24.4 mV at u_intra.u_above_mode.u_macro (8.395, 55.152)
   FAIL  mutants all: 76.667 % (at least 85), 23 of 30 caught

Own target checks
=================

The project's checks gave the figures in the following table.

======================================  ==============================  =========
Check                                   Figure                          Verdict
======================================  ==============================  =========
SLVT share (``make slvt``)              3.89% of 71,806 cells           pass
Flops behind clock gates                92.91% of 15,045, 11 root gates fail
Clock skew and insertion, SS            43 ps core, 19 ps fabric;       measured
                                        345 ps and 178 ps mean
Four-state reset (``make reset-sim``)   318 unknown samples             fail
SRAM enables at idle                    0 of 6,000 core cycles          pass
Scan shift, final netlist               8 chains of 575 to 2,068 flops  pass
Cell power, idle and quarter load       12.4% and 55.1% of 16.9 mW      fail
======================================  ==============================  =========

Causes of the misses
====================

The remaining drop sits at the above-mode macro in the west strip, where
three macros draw 10 mW of their Liberty power through the few M5 straps
that cross their M4 supply pins. A denser M5 grid over the macros alone
made the drop worse (3.89% and 4.87%) and was not kept. Leaf clock gates are
inferred only on registers of 16 bits or more, which leaves control's
13-bit drain registers and the command FIFO words ungated. At quarter load
the compute units' root gates stay open 83% of the time, because a block
every 64 cycles leaves the pipeline little idle time between blocks.
``m_axis_tlast`` and ``m_axis_tuser`` have no reset and stay unknown while
``m_axis_tvalid`` is low. Each miss stands in signoff/pending.

The four-state reset miss was mended after this run: the output register's
class and last-beat bits now reset with the fabric domain, and the check
reads no unknown sample on the RTL. The layout has not been rebuilt since.
