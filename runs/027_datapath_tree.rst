.. ----------------------------------------------------------------------------
.. 027_datapath_tree.rst
.. Datapath tree to the registers, on run 026's placement
.. ----------------------------------------------------------------------------

Run 027: datapath tree to the registers
=======================================

1 Setup
-------

Run 027 repeats the tree step and the global route of run 026 on run 026's
placed database, with the datapath tree of fa44b96 (specification, section
6.3). The tree step ran at 4 threads and the global route at 6, beside the
``signoff`` runs of run 026. Run 028, ``make grt`` from an empty build
folder on 1545c01 at the pinned 8 threads, gave the same tree (317.5 ps,
47.5 ps) and the same global route (1,634,191 um, setup +0.18 ps at the
end of the step). The same tree step on the scripts of run 026,
at 2 threads, gave run 026's tree again (366.9 ps, 72.1 ps), and serves as
the reference.

2 Causes
--------

``make clock-report`` on run 026's tree database showed four causes of the
late sinks.

- Below each datapath quarter buffer (BUFx12) the tree builder first placed
  its own root buffer 0.5 um away, a stage of about 25 ps that did nothing.
- The tree builder's H-trees then ended in level nets of up to 104 um with
  fanouts of 3 to 16 in the east quarters, where its level buffers stood in
  a column at x = 210 um beside the line-buffer macros
  (``clkbuf_4_15_0``: 55 ps of wire before ``axi_wdata[216]``). The west
  quarters had one stage more.
- The tag macros' clock buffers stayed up to 30 ps after their leaf even on
  the slice root buffer's net, and padding the slices to the datapath mean
  then set their latest sinks at up to 366.3 ps.
- One leaf of the free branch joined three registers 156 um apart.

The flow now builds the datapath tree itself down to 256 leaf buffers of
about 54 registers, rehangs registers more than 40 um from their leaf,
lets a macro buffer climb to its regional gate's net, and takes out a pad
that would set a region's latest sink after the datapath's latest. Tree
trials with a BUFx24 upper cell (mean 315.2 ps against 301.2) and with the
tree builder kept below 64 groups (latest 341.4 ps) were worse, and so was
a four-way tree for the free branch (latest 352.1 ps, from a 244 um top
net).

3 Results
---------

The following table compares the two trees. The tree step's figures come
from ``make clock-report`` (placement parasitics), the global-route figures
from ``make clock-report-final CLOCK_EXTRACT=grt``, all at SS. Run 026's
global-route figures were taken on its own global-route database.

================================  ==================  ==================
Figure                            Run 026             Run 027
================================  ==================  ==================
insertion, tree step              366.9 ps            317.5 ps
latest sink, tree step            ``axi_wdata[216]``  ``hold_data[17]``
skew, tree step                   72.1 ps             47.5 ps
datapath mean, tree step          333.5 ps            301.2 ps
clock buffers (pads and dummies)  1,081 (793)         554 (128)
worst sink slew, tree step        57.4 ps             50.5 ps
hold buffers of the tree step     1,022               738
insertion, global routes          421.8 ps            368.0 ps
skew, global routes               107.4 ps            80.0 ps
gate arrivals, global routes      within 0.7 ps       within 0.7 ps
global-route wire length          1,651,238 um        1,634,191 um
M2 / M3 usage                     56.3 / 52.4%        55.7 / 51.9%
overflow                          0                   0 after 11 extra
                                                      iterations
setup at the end of the step      +0.09 ps            +0.18 ps
hold buffers of the step          613                 53
setup, clock report               -21.0 ps            -34.0 ps
================================  ==================  ==================

The latest sink on global routes is ``u_core_port0.slot_addr[54]``, five
buffers below the datapath gate, with 40.5 ps of wire delay on its leaf
net (54 sinks over 47 um)::

   clkbuf_dp_437106   BUFx16f   22.6 ps   20.6 ps wire   fo 1     97.2 um   194.2 ps
   clkbuf_dp_337105   BUFx16f   32.0 ps   11.9 ps wire   fo 4    124.0 um   238.1 ps
   clkbuf_dp_237041   BUFx16f   29.1 ps    5.9 ps wire   fo 4     54.2 um   273.1 ps
   clkbuf_dp_137025   BUFx16f   25.3 ps    3.1 ps wire   fo 4     37.2 um   301.5 ps
   clkbuf_dp_037022   BUFx16f   26.0 ps   40.5 ps wire   fo 54    47.0 um   368.0 ps

On run 026 the extraction of the routed design read insertion 45.9 ps below
its global-route figure (375.9 against 421.8 ps). The same offset would give
about 322 ps for this tree.

4 Not done
----------

- The routed ECO, the detailed route and the extraction of this tree have
  not run, so its insertion against 350 ps is not yet judged.
- The shift mode's ``sclk`` tree was not reported.
- The worse setup of the clock report on global routes (-34.0 against
  -21.0 ps) is left to the routed ECO's repair, which reached +30.3 ps on
  run 026.
