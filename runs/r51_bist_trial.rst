r51_bist_trial: both parts with the memory self-test, judged at global route
===========================================================================

Commit ``a6dc91e``, both parts built with ``make layout`` and ``make
PART=compact layout`` at 8 threads, read at global route. Synthesis gave
25,197 cells at 6.0 ns against release 3.0's 23,284 (1,913 more, 592 of them
registers). The pictures are the legalized placements with the previous
window's collars in red, the next window's in orange and the sequencer and
ring side in blue; magenta marks the gcells over the router's adjusted
capacity after the last repair.

============ ========================== ========================== ===============
part         over adjusted capacity     release 3.x, same stage    slack after
                                                                   repair
============ ========================== ========================== ===============
full         83 edges, 101 tracks       5 edges, 5 tracks          +0.13 ns
compact      none                       1 edge, 1 track            +1.01 ns
============ ========================== ========================== ===============

Every edge kept free tracks in both parts (``GRT-9010 ... all have free
tracks``), so the router had no overflow to resolve. In the full part the
excess sits at the two mouths of the previous window's channel, 705 to 713 um
and 1,238 to 1,246 um, y 1,080 to 1,110 um, and is nearly all horizontal (94
of 101 tracks). The collars spread along each 700 um pin edge as planned, with
their compare stages under the tap registers, and what leaves each channel is
the command and the flag, so the extra demand most likely comes from the tap and read
wires that already met at the mouths, now with the collar's enables beside
them, next to the fill registers' band under the north edge. The next
window's mouths, which have no such band above them, stay clear.

The compact part's 15 um strip at each pin edge, left by the 70 um lane in
its 100 um channel, holds the taps, the collar and the hold buffers with no
edge over capacity, so the strip keeps its width. The full part has no lane
and places the collars anywhere in its 60 um channels. Both went on to
detailed routing with no marker from the router (``DRT-0199 Number of
violations = 0``) and the ECO stage kept setup at +0.109 ns (full) and
+1.025 ns (compact). The three self-test pins first sat between
``ring_in`` and ``clk_ring``, which changed ``clk_ring``'s neighbour and
failed the frozen pin order, so they now follow the last south pin of each
outline (``scan_in[7]``).

Pictures: ``full.png`` and ``compact.png``. Not checked at this stage: the
sign-off decks, power and the bench.
