Top clock tree trials
=====================

The top's clock tree was tried ahead of the routed partition, on scratch views, to find the
settings before the real run. None of these databases is kept, and none is sign-off data.

Trials A and B read the views of the placed partition. Its clock pin had a load of 2.9 pF, since
the view was written with the partition's clock still ideal, so every partition pin saw 5 to 10
ns of slew. With that load set to 2 fF in a scratch copy, the tree reached 597 ps of mean
insertion delay and hold repair stopped at its buffer limit (RSZ-0060). The views written from
the routed partition carry the load of its clock root only.

Trial C read views written from the partition's global-route database (clock pin 12.4 fF,
insertion delay 168 to 225 ps at SS). The builder put the 8 partition pins and the 74 clock gates
on one macro tree of 82 sinks and started it earlier by the views' insertion delay, with 322
delay buffers. The banks behind the gates were clocked 170 ps before the free registers, the
shift paths between them missed hold by up to 194 ps, and hold repair stopped after 10,431
buffers::

    [INFO RSZ-0046] Found 4691 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10431 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The partitions were closed with their clock pin at the edge of the top's registers (700 ps at
every port). Trial D therefore balanced the pins with the registers (-no_insertion_delay), which
gave one tree of 3,353 sinks. Repair closed the tree stage, but with 8,787 hold buffers, and the
banks behind ICGx1 gates (64 flops each) still arrived last:

.. list-table::
   :header-rows: 1

   * - figure
     - trial C
     - trial D
   * - setup WNS after repair (SS)
     - -89.7 ps
     - -4.5 ps
   * - hold WNS after repair (FF)
     - -116.5 ps (stopped)
     - +14.0 ps
   * - hold buffers
     - 10,431 (limit)
     - 8,787
   * - clk register arrivals (SS)
     - 494 to 738 ps
     - 416 to 696 ps
   * - clock pins over 80 ps
     - 126
     - 129

Trial E (commit d95d6f3) sized the 76 gates of banks over 16 flops to ICGx4. It did not help:
the arrivals spread over 416 to 672 ps as before, 129 clock pins stayed over 80 ps (the worst
at 177 ps on the south-edge dequeue registers, which have no gate), and hold repair stopped at
its limit again after 10,396 buffers. The sizing was taken out.

The skew of trial D is still far above the 60 ps that the plan sets in its clocking section, and the hold buffers are a fifth of the top's cells, so
the top tree is open.

Trials F and G: views of the second partition route, and partition pins hung by hand
-------------------------------------------------------------------------------------

The partition of run route-2 was given views written from its global-route database, one corner
a session (clock pin 11.8 fF; the views' clock tree path, the mean of its max_clock_tree_path
values, is 239 ps at SS and about 160 ps at FF). On them, trial F balanced the pins with the
top's registers as trial D had (commit ddb87ac), and hold at the partition inputs missed by up to 156 ps::

    0 |  0 | 0 | 0 | +0.0% | -155.774 | -108752.328 | g_part[7].u_part/arr_valid
    [INFO RSZ-0032] Inserted 10390 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The partitions' port budgets count from the mean arrival of their own registers (the SDC's
reference pin), so a partition pin has to arrive earlier than the top's registers by its view's
clock tree path. Trial G (commit 7bc53bd, flow/block_clock.tcl) takes the eight pins off the
clock net before the tree is built and afterwards hangs each on a buffer of its own, fed from
the point of the built tree that brings its registers to the top registers' mean. The pins came
within -20 to +33 ps of their target of 410.8 ps (registers' mean 649.7 ps at SS).

That cured the partition inputs, but without the partitions the builder put the 74 clock gates
on a macro tree of their own again, and the banks behind them were clocked about 190 ps before
the free registers at FF (325 against 518 ps on the worst path, a scan shift from a dequeue
register into pfc_tx_time). Long-wire buffers that -repair_clock_nets put on the free registers'
branch after balancing added 74 ps there. Hold repair stopped at its limit once more, now with
the rest recorded (figure hold_repair_stopped) so that the layout can go on:

.. list-table::
   :header-rows: 1

   * - figure
     - trial G, tree only
     - trial G, after repair
   * - setup WNS (SS)
     - -265.9 ps
     - -56.5 ps
   * - hold WNS (FF), endpoints under 15 ps
     - -166.2 ps, 4,537
     - -84.7 ps, 1,014 (stopped after 10,427 buffers)
   * - register insertion at SS, mean and max
     - 672.6, 771.7 ps
     - same tree
   * - clock pins over 80 ps (worst)
     - 144 (212 ps, a pin buffer's input)
     - same tree

The clock enters at the north edge (clk at 345.7, 356.0 um), and the 2,112 dequeue registers lie
along the south margin, up to 340 um and two partition channels away, which is where the latest
arrivals and the worst leaf slews are. Trial G's worst slew came from a tap 100 um from its pin;
taps are now sought within 80 um. The top tree stays open: what is left is the gated banks'
balance against the free registers, and the long leaf nets of the south margin.
