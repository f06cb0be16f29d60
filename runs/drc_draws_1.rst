DRC of further draws on the final top
=====================================

The sign-off's DRC reads 305 of the top die's 1,521 windows of 10 um in each
run, drawn by the wires they hold, and ``--seed`` draws others. We ran the
DRC group alone on the final top of the clean build (commit ``78f5b3e``,
runs/azalea_cpr_closure_1.rst) with two further seeds, each with its own
output folder, beside the sign-off and release runs of the same layout. The
second draw ended before the release run, the third 44 minutes after it::

    signoff run signoff/azalea_cpr.toml --only drc --seed 2 -j 4 --out .../drc_seed2
    signoff run signoff/azalea_cpr.toml --only drc --seed 3 -j 7 --out .../drc_seed3

==============  =======  ==============  =============  ===========  ============
Draw            Windows  Distinct clips  New clips      Beyond the   Stock
                                         to this draw   stock rules  markers
==============  =======  ==============  =============  ===========  ============
Clean run       305      303             303            0            132,065
``--seed 2``    305      301             129            0            130,956
``--seed 3``    305      303             81             0            131,189
In all          915      513                            0
==============  =======  ==============  =============  ===========  ============

The second draw passed the DRC group::

    PASS  drc          3 of 3 items passed, 6994 s
            note: the deck ran on 305 of the die's 1521 windows; --seed draws others
            note: 130956 markers lie in 13 rules that stock blocks break too, and are not judged

Its stock markers fall in the same 13 rules as the clean run's, with
counts of the same order in each (``V5.M6.AUX.2`` 44,073 against 44,205,
``GATE.S.1`` 13 against 11). The draws favour windows with many wires, so
172 of the second draw's clips were already in the first.

The third draw passed as well::

    PASS  drc          3 of 3 items passed, 4114 s
            note: 131189 markers lie in 13 rules that stock blocks break too, and are not judged

The three draws read 513 distinct windows of the 1,521, about a third of the
die, and found no marker beyond the stock rules in any of them. A first run
of the third draw was stopped after 49 windows to give the release run the
machine, and was then run again whole; only the whole run is counted. The
other two thirds of the windows were not checked.

How the windows were counted
----------------------------

The sign-off writes each window as a GDS clip (``drc/windowN.gds``) and
names no place. We counted distinct windows by the content of those clips,
less their header, which holds the time of writing: a window drawn twice
gives the same clip. The release run of the same layout, which draws the
same windows as the clean run, matched the clean run's clips one for one,
which shows that the count works. In the clean run's draw, two pairs of windows
give equal clips: each pair meets at the notch's west edge (x = 190.08 um),
and each of its windows holds only the same 0.1 um sliver of one cell. The
count of distinct windows is therefore low by one for each such pair.
