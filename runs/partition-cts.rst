Partition clock tree (in progress)
==================================

The clock-tree stage (flow/cts.tcl with flow/clock.tcl) was run on a copy of the placed partition
while it was written, so the figures below come from a script that may differ from the committed
one in its last edits; ``make cts-part`` runs it again on the flow's own database. Routing
(flow/route.tcl) and the final stage (flow/final.tcl, flow/final_views.tcl) are being written and
have not produced a database yet. Nothing here is in CI.

The SRAM clock pins are taken off the tree builder's macro tree and hung on the register tree
through their own clock gates at the mouths of the SRAM channels. SRAM inputs shared by several
SRAMs get a buffer each at their channel, because a net routed straight across the SRAM row
overflowed there at global route. The tree uses SLVT buffers on M4 and M5.

=========================  ==============
figure                     cts
=========================  ==============
setup WNS / TNS at slow    -2.0 ps / -31.7 ps
hold WNS at fast           +14.8 ps (margin 15 ps; 2 endpoints under it)
clock sinks / buffers      7,923 / 914
insertion, slow max/mean   252 / 239 ps
skew, slow / fast          30.0 / 25.2 ps
worst clock slew           75.9 ps (SRAM 6 ``wclk``), none over 80 ps
cells, SLVT share          49,818, 5.0%
utilization                60.6%
=========================  ==============

Global routing of this database was still looking for a solution without overflow (50 extra
iterations) when the session's work was landed.

Trial: the SRAM gates hung on the built tree
--------------------------------------------

The partition's insertion delay (266 ps at SS in clean-part-1) is the floor of the top's, and
the register tree carried three delay buffers at its root (56 ps). A trial on route-3b's
placement (tree stage only, 4 threads) took the 16 SRAM clock gates off the clock net while the
tree was built and then hung each on the net of the built tree that would bring its SRAM pin
30 ps ahead of the registers' mean, in two rounds::

    cts: SRAM gates hung, round 0, registers' mean 224.4 ps, macro pins within 51.7 ps of 194.4 ps
    cts: SRAM gates hung, round 1, registers' mean 244.2 ps, macro pins within 77.8 ps of 214.2 ps

Without the gates the registers' tree alone had a mean of 224.4 ps, so the delay buffers were not
there for the SRAMs only, and hanging the gates on it loaded the tree's nets by 20 ps without
bringing the pins to their target. The insertion (259.6 ps max, 244.2 mean) was no shorter than
route-3b's own tree (262.1, 250.9), and the change was not kept.
