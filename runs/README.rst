.. ----------------------------------------------------------------------------
.. README.rst
.. Table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slack is at SS, 0.63 V, 100 C in ``func``
with 5% OCV and the clock uncertainties, in ns. Area is the standard-cell
area reported by the flow, macros excluded.

===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========
Run  Commit    Stage reached               WNS core   WNS fab   TNS       Hold WNS    Overflow   DRC        Area (um2)
===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========
01   96e8e30   synthesis                   +0.014 e   n/a       n/a       n/a         n/a        n/a        16,065
02   65df86a   detailed placement          +0.039     +0.313    0.000     +0.029      none       n/a        17,698
03   cbd9cb2   mutants (RTL)               n/a        n/a       n/a       n/a         n/a        n/a        n/a
04   cbd9cb2   GDS and sign-off            see record see record see record see record none       0 router   18,351
===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========

An ``e`` marks synthesis's own estimate of the layout. Placed figures use
ideal clocks; figures after the clock tree use the propagated tree.

The layout picture ``lka_placed.png`` is made by ``make picture`` and
reduced to 600 pixels wide with ImageMagick (``convert -resize 600x
-colors 64``).
