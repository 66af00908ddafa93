top-eco-3: more repeaters and a higher setup margin in the final ECO
====================================================================

The final ECO of top-eco-2 was run again on the same routed ECO (flow at
be261dc) with two changes: each load over the slew limit got as many
repeaters as bring its slew within 80% of the limit if slew grows in
proportion to length (up to ten, against up to four before), and setup was
repaired to a margin of 60 ps instead of 30 ps.

Its setup repair stopped at +9.1 ps of the 60 ps (RSZ-0062, 825 cells
resized), 271 flat hold endpoints were left for want of setup, and the
route reached no violation in the fifth iteration (15,897, 401, 195, 2,
0). ``make aut_top-gds NUM_CORES=7`` took 88 min.

=======================  ==============================  ==============================
check                    top-eco-3                       top-eco-2
=======================  ==============================  ==============================
setup at SS              -40.3 ps on 17 endpoints        -17.7 ps on 5 endpoints
                         (``west_data[1222]`` into
                         ``g_slice[2].u_west``)
hold                     passes at every corner          passes at every corner
slew misses at SS        14, worst 0.99 ns               19, worst 0.82 ns
flat setup at SS         -29.0 ps (10)                   -17.7 ps (3)
flat hold (SS, FF)       -10.3, -5.4 ps (1 each)         -4.7, -5.2 ps (1 each)
=======================  ==============================  ==============================

The worst setup paths are now the west input ports of slices 1 and 2,
whose input buffers got repeaters (``input77`` to ``input99``). The worst
slews are still at the repeaters' inputs. ``slew_final25559`` was legalized
to (24.5, 76.8) um beside three others of other lines, 37 um from its
driver ``input94`` (a BUFx4), and its input still saw 0.99 ns: the
straight line from driver to pin crosses the partitions, and the
legalizer gathers the repeaters that fall on them in the nearest free rows
of the west channel, so the wires between them stay long and detoured.

Both changes were taken back, so the flow makes top-eco-2's database.
Repeaters belong on the routed path through the channels, or to the
resizer's slew repair once its global-route trees are sound on this
database (RSZ-0074).
