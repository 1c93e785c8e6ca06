ECO on the top's routed database
================================

The top's layout of record since top-route-4 misses at sign-off by hold at FF (548 endpoints),
setup at SS (7 endpoints), data slew (337 pins over 150 ps) and clock slew (20 pins over sign-off's
60 ps at TT), all of which the repairs up to the route stage could not see on estimated
parasitics. The fix intended for them is an ECO on the routed database: the layout extracted as
the final stage extracts it, the repairs made on those parasitics, and only the changed nets
routed again. The script is flow/eco.tcl (``make eco-top``, not yet in the chain to the final
stage). All runs below read top-route-4's routed database (``make signoff`` at cd9ce28 in a clean
clone) in scratch folders, at 8 threads unless named.

The router on a routed database
-------------------------------

The router keeps its guides and its markers in the database, so a routed database can be routed
again without a global route: the nets without wires are routed from their guides, the others
are taken up window by window in the first pass and left as they are unless a violation touches
them. Trials with no repair, only wires taken off:

.. list-table::
   :header-rows: 1

   * - trial
     - nets without wires
     - guides
     - first pass
   * - eco1
     - 10 (every 5,000th signal net)
     - the global route's
     - 66 violations at 90%, then stopped with DRT-1231 on two pins
   * - eco2
     - the same, ``-no_pin_access``
     - the global route's
     - the same stop on the same two pins
   * - eco4
     - 10,237 (every fifth signal net)
     - the global route's
     - 8,505 violations at 30% (stopped there)
   * - eco5
     - the same 10,237
     - the ECO's own (below)
     - 27,638 violations at 30% (stopped there)

DRT-1231 ("Pin u_bridge.rdata_stage[135]$_DFF_P_/SE does not have access point", and the same for
rdata_stage[235]) stops the whole route at the end of the pass. Neither net was one whose wires
had been taken off, and the pins have their one access point in the database before and after
``pin_access`` is run again (a probe). The router's source (FlexDRWorker::initNet_term_helper,
read in the public OpenROAD repository) gives a pin only the access points that lie inside the
window; a net that keeps its wires brings in every pin its wires end on, so a pin whose wire ends
inside a window while its access points lie outside stops the router. Both times this was the
SE pin of an SDFHx1 flop, so the ECO routes the nets of the scan flops' SE pins again too (1,090
nets at the top); that the stop does not come back on other pins is not shown.

The ECO's guides: the first version gave each changed net one box around its pins on every
routing layer. The track assigner turns each guide into a wire, so that put a wire the length of
the box on every layer of every net; the current version builds gcell-wide pieces along a
rectilinear spanning tree of the pins (an L per edge on a pair of adjacent layers, with a column
at each pin), and eco5 shows the router taking those.

The repairs on top-route-4
--------------------------

On the extraction (the same figures as the final stage's): setup -71.1 ps, hold -39.6 ps, 1,248
endpoints under the 15 ps hold margin, 337 pins over 150 ps. Then, on those parasitics with
placement estimates for the nets the repairs make:

- clock nets whose sinks exceed 76 ps at SS: 4 drivers sized up, 5 BUFx24 drivers split (half
  the sinks to a second buffer beside them), and the 161.6 ps net into clkbuf_leaf_far53288 given
  a repeater halfway; setup -97.2 ps, hold -47.8 ps after the clock moved;
- data slew to 100 ps: 2,426 buffers in 2,266 nets, 412 cells resized; 2 pins left over;
- setup: 30 cells resized, 41 buffers removed; setup 0.0 ps;
- hold with the 15 ps margin at FF: 854 buffers; hold +15.0 ps, setup -29.0 ps on the estimates.

4,728 cells added, resized or moved; 9,965 nets to route again, 1,090 of them only for their SE
pins. Routed with the first guides (one box per layer), the first pass stood at 980,331
violations at 30%; with the spanning-tree guides, at 1,301,142 at 40% after 25 minutes. Both were
stopped. The same count of nets without any cell changed (eco4, eco5) stays under thirty thousand,
so what the router cannot take is the changed cells, not the number of nets or the guides.

Hold repair alone
-----------------

Runs with ``ECO_REPAIRS=hold`` (hold with the 15 ps margin at FF; 2,009 BUFx2 buffers each time,
hold +15.0 ps on the estimates for the new nets):

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - nets to route
     - first pass
   * - eco_h
     - the layout's cells free during repair: repair's own legalizing moved 2,865 of them
     - 8,799
     - 1,234,132 violations at 30%
   * - eco_h2
     - the layout's cells locked during repair: only the 2,009 buffers and 4 cells changed
     - 4,846
     - 1,301,430 at 30%; 3,656,048 at the end of the pass
   * - eco_h3
     - as eco_h2, and the nets with an M1 or M2 piece or a via to them over a changed cell
       routed again (5,276 more)
     - 10,122
     - 232,285 at 10% (stopped there)

At the end of eco_h2's first pass the router reported 2,440 nets as broken ("checkConnectivity
break"); read against the repaired database, every one of them had kept its wires, so none of
its cells had changed, and its wires no longer reach its pins. The router picks access points for the cells of a row segment together
(the pin access log's "groups": 31,670 in the layout as routed, 32,156 with the buffers added),
so a new cell abutting old ones can make it pick other access points for those, away from the
ends of their wires. A further trial (eco_h4) kept a free site on each side of every new or
resized cell, so that no row segment of the layout as routed changed (33,683 groups: the old
31,670 and one for each of the 2,013 changed cells), and routed again the nets over changed cells
as eco_h3 did: 636,836 violations at 20% of the first pass, stopped there. So that is not the
cause either.

How many new cells the router takes was tried at two sizes, with the layout's cells locked, a free
site beside each new cell and the nets over new cells routed again:

- eco_p20, a scratch probe: twenty BUFx2 buffers put before the D pins of scan flops spread over
  the top (every 300th), 1,229 nets routed again (1,090 of them the SE nets): 5,676 violations
  after the first pass (4 minutes), 774 after the second, when it stopped as set (1,179 counted
  in its report: 405 rechecks, 303 shorts, 201 EOL keep-out, 159 metal spacing and some cut
  spacing). This routes.
- eco_h0, hold repair with no margin (``ECO_HOLD_MARGIN_PS=0``): 616 buffers, 4,373 nets, and
  264,079 violations at 10% of the first pass; stopped. The buffers of hold repair sit at the
  edge registers in the channels, the busiest part of the layout, where the twenty of eco_p20
  mostly do not.

Of eco_h2's 2,440 broken nets, 2,184 have a pin within 2 um of one of the new buffers, 156 within
5 um, and 100 farther (read from the repaired database, a scratch script): the damage is local to
the new cells, but neither the row segments nor the wires over the new cells (within 0.1 um, on
M1 and M2 and the vias to them) explain it. Not tried: a wider clearance, the eco_p20 probe with its
buffers in the channels, a read of the first pass's violations around the channels' new cells, and the route stage with the repairs made before the
detailed route (on global-route parasitics), which the route-stage repair stopped with EST-0104
(runs/top-route.rst). Until one of these works, the top's layout of record stays top-route-4
without an ECO.

