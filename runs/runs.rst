.. ----------------------------------------------------------------------------
.. runs.rst
.. Implementation runs of Davao-SCU
.. ----------------------------------------------------------------------------

1 Runs
======

Every run is timed at SS (0.63 V, 100 C) with 5% OCV, 35 ps of setup
uncertainty on ``bclk`` and ideal clocks, as the placement checks report it.
Hold is the worst hold slack under the same conditions. Overflow is the last
figure of global placement, and area counts cells and macros. A run that
restarted from a saved database names the stage that it started from in its
record.

The table gives one line for each run.

=====  ==================  =========  =======  ========  =======  ========  =====  ========  =======
Run    RTL                 Stage      WNS ps   TNS ns    Hold ps  Overflow  DRC    Area um2  Cells
=====  ==================  =========  =======  ========  =======  ========  =====  ========  =======
001    d97dd80 (05:45)     placement  -587.5   -1,307    +20.5    0.10      n/a    19,654    107,824
002    d97dd80 (05:45)     placement  -175.4   -183.4    +20.5    0.10      n/a    19,703    108,030
003    15830b8+ (07:40)    placement  -7.4     -0.02     +20.5    0.10      n/a    20,644    112,450
004    7a4ef26+ (08:17)    placement  -6.9     -0.007    +20.6    0.10      n/a    20,110    108,867
005    7a4ef26+ (08:17)    cts        +0.2     0.0       -0.3     n/a       n/a    n/a       111,311
=====  ==================  =========  =======  ========  =======  ========  =====  ========  =======
