Synthesis mapping
=================

Every partition routed so far missed setup on admission's state updates, by 23 to 84 ps at SS
after routing with every cell on those paths already SLVT (route-3d: -84.3 ps on 1,824 endpoints
of ``u_admit``, counters 736, bounds 768, depths 162). The cause lies in synthesis, not in the
layout. The synthesized netlist of commit 5338391, timed at SS before any wire with the
functional constraints, misses by 161 ps::

    wns max -160.96
    tns max -187085.38

ABC's own timing of its mapping reports the same limit. With the delay target at the period
(1,176 ps) it ends at ``Delay = 1176.39 ps``, and its critical path is a chain of 16 MAJ, OA211
and OA31 cells, a ripple carry. The placed and routed paths show the same chains: the scan's
counter-plus-headroom sum into ``bound`` (16 carry cells) and the arrival's counter less the
release into ``counter`` (8 MAJ cells in a row).

Yosys's techmap builds every adder as a Brent-Kung prefix tree. ABC's default script for a
delay target (``-D``) rewrites the AIG with ``scorr`` and ``dc2`` before mapping, and that
rewriting, which works for area, folds the prefix trees back into ripple chains. A lower
target cannot undo it, because the mapper only chooses among the rewritten structures: at
``-D 800`` the netlist came out identical to the one at 1,176 ps.

Trials
------

Each row is the partition's synthesis (flow/synth.tcl with the script or target changed, about
one minute) and a timing run of its netlist at SS with ideal clocks and no wires. Area is the
standard-cell area that OpenROAD reads from the netlist.

.. list-table::
   :header-rows: 1

   * - ABC script
     - target ps
     - ABC delay ps
     - cell area um2
     - WNS at SS ps
   * - default (``scorr``, ``dc2``, ``&dch``, ``&nf``)
     - 1,176
     - 1,176.4
     - 5,691.8
     - -161.0
   * - default
     - 800
     - 1,176.4 (same netlist)
     - 5,691.8
     - -161.0
   * - ``&st; &dch; &nf`` from a file, targets not substituted
     - none
     - 860.8
     - 5,849.2
     - +156.7
   * - ``&st; &syn2; &if -g; &synch2; &nf``, same
     - none
     - 836.7
     - (not timed)
     - (not timed)
   * - ``balance; &st; &if -g; &dch -f; &nf``, same
     - none
     - 740.9
     - 6,254.8
     - +145.3
   * - default rewriting, then ``&if -g; &dch -f; &nf``, same
     - none
     - 957.8
     - 5,956.2
     - +58.1
   * - ``&st; &dch; &nf``
     - 1,176
     - 947.6
     - 5,831.2
     - +92.6
   * - ``&fraig -x; &dch -f; &nf``
     - 1,176
     - 910.9
     - 5,883.3
     - +129.5
   * - ``&dch -f; &nf``
     - 1,176
     - 917.4
     - 5,856.3
     - +114.0
   * - ``&dch -f; &nf``
     - 1,000
     - 917.4
     - 5,856.3
     - +114.0
   * - ``&dch -f; &nf`` (the flow's)
     - 900
     - 892.1
     - 5,857.1
     - +135.1

The flow keeps the mapping alone (``&dch -f; &nf``, then ABC's buffering and sizing) with a
target of 900 ps: the period less uncertainty, setup and clock-to-output (about 130 ps) and
about 15% for wires and fanout, which ABC does not see. It costs 2.9% of cell area against the
default script. The top's netlist maps to an ABC delay of 612 ps against 1,001 ps for 0.6% more
area.

Placement and tree on the new netlist
-------------------------------------

The partition was placed and given its tree with the new netlist (trial part6, 7 threads, commit
e0a97f4 without the aspect setting that only the floorplan check reads). The outline is now
fixed at its RTL-freeze size, so the 2.9% of area shows as utilization (52.6% at the start
against 52.0%).

.. list-table::
   :header-rows: 1

   * - figure
     - route-3d (default script)
     - part6 (mapping alone)
   * - placement: setup WNS / TNS at SS
     - -57.9 ps / -37,355 ps
     - +1.6 ps / 0
   * - placement: cell area, utilization
     - 6,850.9 um2, 57.1%
     - 6,872.0 um2, 56.8% (larger core)
   * - placement: SLVT share
     - 2.7%
     - 0.3%
   * - tree stage: setup WNS after repair
     - -46.0 ps
     - +0.9 ps
   * - tree stage: hold WNS at FF, endpoints under 15 ps
     - +14.7 ps, 3
     - +14.2 ps, 3
   * - tree stage: SLVT share
     - 5.4%
     - 2.1%
   * - tree stage run time
     - 22 min
     - 3 min
