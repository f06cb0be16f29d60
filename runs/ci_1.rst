CI time 1
=========

CI ran its 14 steps one after another and took 30.3 minutes on a clean clone
(commit ``5b063e3``, which only adds the step times). The top's function run
alone took 983 s of the 1820 s, mostly its mutants. Routing the tile, which CI
did only to write the views that the top is placed against, cost 49 s more.

We now run three lanes side by side at 12 threads in all. The top's function
run has 6 cores, the tile's function run with the model check and the
four-state simulation has 2, and the layout steps stay in one lane at 4
threads, because two makes that check the same stage stamp at once can fail on
its temporary file. The tile is no longer routed in CI. Its views are written
from the placed database under names of their own (``4_place_abstract.*``),
and the LEF came out the same as the routed tile's, since the pins are fixed
at the floorplan. The top's placed netlist is now proved against the RTL as
well, with the tiles and SRAMs as boxes.

The first run with lanes failed that proof in 11 s::

    Verdict: UNCHECKABLE-SETUP (exit 4): library-unusable build/cpr_tile/4_place_abstract_ss.lib: No such file or directory (os error 2)

The job runs in the level's ``eq`` folder, and the tile's library was given
relative to the project. The recipe now passes absolute library paths, and
the second run (commit ``8efcec3``) passed all 15 steps.

Both runs used a clean clone, an empty HOME and ``.ci/run``. The machine was
not idle, since other work kept its load between 11 and 18 on 15 cores, so
the times are upper figures.

======================  ==========  ==========  ==========
Step                    Serial (s)  Lanes 1     Lanes 2
                                    (s)         (s)
======================  ==========  ==========  ==========
top-function            983         810         753
tile-function           147         371         370
model-check             52          80          52
four-state              1           1           1
tile-place              20          23          18
tile-equiv              17          43          28
tile-check              1           1           1
tile-early              103         150         149
tile-scan               4           3           2
tile-abstract (routed)  49          -           -
tile-abstract-placed    -           8           8
top-place               96          101         104
top-equiv               -           11, failed  32
top-check               14          8           16
top-early               296         386         352
top-scan                37          29          34
Total, wall             1820        810         753
======================  ==========  ==========  ==========

In the second run the layout lane took 744 s and the tile's lane 423 s, so
the top's function run sets the time with the layout lane close behind.

The top's slack at placement is an estimate in CI. The placed tile's views
have an ideal clock and estimated wires, and the top's worst setup slack at
placement read +31.7 ps with them against -1.8 ps with the routed tile's
views. No CI step judges that slack, and every other target keeps the routed
views.

Not fixed: every top step rewrites the tile's views (about 8 s each), because
make remakes a target group when a rule names two of its files. That was so
with the routed views too.
