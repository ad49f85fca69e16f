=========================================
Global route overflow beside the memories
=========================================

The first global route behind the clock tree ran on the placement of commit
2f8d96c, with the clock tree and global route stages as first written (they
were committed, with the fix below, in 9866224). It
ended with 73 overflowing gcell edges after its first routes and 56 after the
repair on global routes, 43 of them on M6 and 18 on M4. Every overflow was one
or two tracks over the adjusted capacity, and the router reported free tracks
on all of them, so the stage that now stops on any overflow would have
stopped here.

.. code-block:: text

   [INFO GRT-9010] 73 gcell edges exceed the adjusted capacity by 76 tracks; all have free tracks.
   M6              754466        206070          27.31%             1 /  0 / 43
   [INFO GRT-9011] Tightest area (140.2, 69.5) (142.5, 71.8) um: 106% of what detailed routing can fill
   [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 56 tracks; all have free tracks.

Cause
=====

The congestion report put the edges in the gcell columns at the vertical
edges of bank 2 and bank 3 (x = 115.1, 131.7, 144.2 and 161.3 um) and in a
band under that pair at y = 57 to 63 um. Many of those edges had a capacity
of 6, which is M6 alone, since the memories block M1 to M4 and M6 is then the
only horizontal layer over them. The nets on them were the bank
multiplexer's. Global placement had put the first stage of the read-data
multiplexer inside the bank 2 to bank 3 channel, its second stage just east
of bank 3 at y = 65 um, and the read-data registers further east, so the
wires between the stages crossed bank 3 on M6 near its lower edge. Logic in
the 30 um gap between bank 1 and bank 2, which is no pin channel, reached the
channel beyond bank 2 over bank 2 in the same way.

Fix
===

The floorplan now gives global placement soft blockages over the whole height
of each pin channel and of each gap narrower than 40 um between two memories,
and a channel mouth 12 um deep that reaches 4 um past the channel on each
side. Global placement spreads cells where routes would fill over 80% of a
gcell, in place of 100%. Repair buffers may still go into the soft blockages.

Overflowing edges after the repair on global routes, one column a placement
seed. The last row is the committed flow, run by ``make global-route``. The
rows marked 4 threads ran with 4 router threads, and the flow's count changes
with the thread count (the same settings left none at 4 threads and one at 8),
so the settings were chosen on the rows with 8.

==============================================  =======  ======  ======  ======
Placement settings                              Threads  Seed 1  Seed 2  Seed 3
==============================================  =======  ======  ======  ======
As committed in 2f8d96c                         8        56      -       -
Route target 0.85                               4        8       18      55
Route target 0.85, gap blocked                  4        0       4       1
0.85, gap, channels blocked, mouth 8 um         8        1       1       4
Same, route target 0.80                         8        0       0       1
Same, mouth 12 um                               8        0       1       0
Route target 0.80 and mouth 12 um (committed)   8        0       0       0
==============================================  =======  ======  ======  ======

Tries that did not cure it: a placement density of 0.55 (30 edges), a mouth
6 um wider without the channel blockage (44), the router's layer adjustment
set before global placement (no change), and bank 3 or bank 2 turned to face
the other way (34 and 62 edges). Setup slack at SS on the global routes stayed
between +21 and +30 ps in every row.

What is left
============

The margin is one edge. Port buffers, added in the same commit, took an
earlier setting from none to three edges, so a change of netlist may bring a
few back, and the global route stage then stops with its congestion report.
Three seeds are few. The hold repair adds about 5,000 buffers, many of them
around the channel mouths, and was not reduced.
