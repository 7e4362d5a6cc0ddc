.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of the full design and the lane count
.. ----------------------------------------------------------------------------

==============================
Run 01: first full synthesis
==============================

The full RTL was synthesized with four SATD lanes at the slow corner, with
the registers kept by name, flops restricted to those with a scan twin and
leaf clock gates inferred. The cells by unit are given in the following
table against the specification's estimates (``build/synth/cells_by_unit.txt``).

=======================  ========  ==========
Unit                     Cells     Estimate
=======================  ========  ==========
Cost lanes (4)           25,874    22,000
Curve fitter             9,726     9,000
Predictor                7,422     4,000
Decision                 5,623     3,500
Prediction               4,036     5,000
Input                    1,660     4,000
Control                  4,529
Output                   1,302
BIST                     382
Output, control, BIST    6,213     4,000
Top level glue           1,049
Total                    61,608    51,000
=======================  ========  ==========

The design has 15,045 registers and 599 inferred leaf clock gates. Synthesis
estimates that 1.0 ns is met with 14 ps to spare once wires, the tree and
port buffers are counted.

Lane count
==========

The plan takes four or five lanes, whichever brings the first synthesis
nearer 51,000 cells. Four lanes give 61,608 cells. At five lanes every lane
must serve every region of a block, and the unit synthesis of the lanes grew
from 26,869 to 46,014 cells (prediction and decision alone moved by under
300), which puts the design near 81,000. ``LANES`` therefore stays at 4, and
the planned size is corrected to about 62,000 cells. This lies within the
locked limit of 102,000 synthesized cells.

The predictor is over its estimate because the per-stream state (valid flag,
newest frame number, block count and base fullness for 32 streams, 1,440
bits) stands in flops with its 32-to-1 read selects. The decision is over
because its table of wins for every possible most probable mode is built
one column a cycle to close the neighbour loop in two cycles.
