.. ----------------------------------------------------------------------------
.. 011_eco_route.rst
.. Detailed route and finish of the routed ECO
.. ----------------------------------------------------------------------------

Run 011: detailed route and finish of the routed ECO
====================================================

1 Setup
-------

Run 011 repeats the routed ECO of run 010 on run 009's routed database
(RTL 3e8af3b, tree of run 006) and takes it through detailed routing. The
route now runs in a session of its own (``flow/eco_drt.tcl``), from the
database that the route session writes after its repairs
(``5_4_eco_preroute.odb``), so that a failed route restarts without the
repairs. Every session ran through ORFS with both corners loaded, the
repair sessions at 8 or 12 threads and the route at 12.

2 Router stop on a pin without access point
-------------------------------------------

Run 010's route stopped in its third pass on the data pin of an untouched
register, ``u_core_port3.snp_addr[20]``, two rows from a hold buffer
(``DRT-1231``). Pin access run alone on the database of the shift session
(``pin_access``, 11.5 minutes at 8 threads) gave every one of its 405,314
signal pins a preferred access point, that pin included, so such pins
cannot be found before the route. The route session therefore takes up the
wire of that pin's net (``ECO_RELEASE_PINS``), and a stop on another pin
releases that pin's net as well and starts the route again in the same
session, up to three times (``ECO_ROUTE_TRIES``).

3 First route, lost at fill
---------------------------

The first route of this run (scripts of 4ac96d1) took 2 hours 14 minutes
and did not stop. The table gives its passes.

=========  ==========  ==========  ========
Pass       Violations  Time        Peak
=========  ==========  ==========  ========
0          32,444      39 min      42.6 GB
1          2,317       32 min      44.7 GB
2          1,610       16 min      44.7 GB
3          89          10 min      44.7 GB
4          10          1 min       44.7 GB
5          8           0.3 min     44.7 GB
6          1           5 min       44.7 GB
7 to 60    1 to 3      20 min      44.7 GB
=========  ==========  ==========  ========

Two shorts on M1, where the router lays no wire, stayed to the last pass (the router skips passes 61 to 64).
The fill step after it stopped on the placement check, and no database
was written:

::

   [INFO DPL-0001] Placed 140991 filler instances.
   [WARNING DPL-0005] Overlap check failed (13).
   [ERROR DPL-0033] detailed placement checks failed.

``check_placement`` on the database of each ECO session found the 13
overlaps from the func session on, and none after the first session. The
setup repair had resized cells that ``eco_begin`` had locked, and
``eco_end`` legalised only the new cells, so a resized cell that had grown
into its neighbour stayed there. One of the two shorts lies on such a pair
(``_135035_`` and ``place26154`` at 56.5, 60.0 um). From ecc2d7a,
``eco_end`` unlocks every resized cell before detailed placement and ends
with ``check_placement``, and the route session writes its database
(``5_4_eco_routed.odb``) before fill. The func, shift, route and detailed
route sessions were then run again.

4 Second route, lost with the machine
-------------------------------------

The func, shift and route sessions ran again on the scripts of ecc2d7a,
at 12 threads, from the database of the first session, and gave the
figures of run 010 again:

=====================  =========================================  ===========
Session                Result                                     Time
=====================  =========================================  ===========
func                   setup at SS -88.7 to +20.0 ps; 1,839 cells  671 s
shift                  hold -60.8 / -16.4 to +6.1 / +5.1 ps       n/a
route                  setup +132.2 to +108.5 ps, hold +26.3 /    192 s
                       +5.0 ps (SS / FF); 249 cells
=====================  =========================================  ===========

A probe of the route session's database found 578 changed cells, none of
whose nets kept a wire, and ``check_placement`` passed on it. Its
detailed route counted 32,524 violations after the first pass and 2,394
after the second. The machine was then shut down in the third pass, and
with it went every database of the run and of the runs before it. Run
011 has no routed database and no timing after routing.

5 Not done
----------

Run 011 ended before fill, GDS and sign-off. The flow was started again
from synthesis (run 012).
