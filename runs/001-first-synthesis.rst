Run 001: first synthesis of every level
=======================================

Every level was synthesized at the slow corner (SS, 0.63 V, 100 C) from the
full RTL, with registers kept, polarity kept, no flop without a scan twin, and
the clock gates kept. The partitions are black boxes at the top.

=========== ============ ============ =========== ==============
Level       Planned      Cells        Registers   Area (um2)
=========== ============ ============ =========== ==============
lane        24,000       20,971       8,825       9,522
route       20,000       11,140       3,492       10,684
top (own)   10,000       17,563       7,001       2,879
total       126,000      112,587
=========== ============ ============ =========== ==============

Areas include the macros of the level. The total counts four lanes.

The route comes to about half its plan because the trie levels are narrow
datapaths around their memories. The top comes to 1.75 times its plan: the
port registers with their skid registers take about 9,400 cells, because each
of the eight ports carries 257 to 321 bits and ASAP7 flops have an inverted
output only. Neither was padded or cut.

``SESSION_WAYS`` stays at 4. A lane synthesized with 2 and 6 ways gave 21,034
and 21,260 cells, about 57 cells a way, so the parameter moves the total by
0.2% a step while it moves the macro count by four a step away from 33. The
value nearest the planned size of 126,000 cells and 33 macros together is 4.

The route's synthesis estimate of -145 ps rests on fan-out wire loads before
any repair. After placement the route meets timing (run 003).
