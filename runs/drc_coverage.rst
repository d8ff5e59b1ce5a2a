DRC coverage
============

The sign-off's DRC deck checks a draw of 61 of the die's 304 windows of
10 um on each run, favouring windows with more signal wire. Before the
release the drc check ran alone with nine further seeds, each into a
folder of its own::

   signoff run signoff/beryl_fcx.toml --only drc --seed N -j 3 --out build/signoff_drc_seedN

on the final layout of commit 2dbb208, which the flow rebuilds unchanged
from the release scripts (the same DEF and netlist). The GDS merge now writes
the file without the dates of the run, and KLayout's layout comparison finds
the rewritten GDS equal to the one checked here, shape for shape. Seed 0 is
the draw of the whole sign-off run ``final_signoff``. ``make drc-coverage``
maps each run's windows onto the die's grid and counts them:

====  =======  ==========  =============  ===========  =======
Seed  Windows  DRC faults  Stock markers  New windows  Covered
====  =======  ==========  =============  ===========  =======
0     61       0           67,399         61           20.1%
1     61       0           72,485         42           33.9%
2     61       0           70,933         33           44.7%
3     61       0           73,810         30           54.6%
4     61       0           70,442         16           59.9%
5     61       0           67,536         14           64.5%
6     61       0           73,822         11           68.1%
7     61       0           69,587         7            70.4%
8     61       0           74,419         8            73.0%
9     61       0           73,267         7            75.3%
====  =======  ==========  =============  ===========  =======

Together the ten runs checked 229 of the 304 windows, 75.3% of the die, and
found no marker outside the rules that stock blocks break too (the stock
markers, which the check counts and does not judge). No fault needed a fix.

The windows left unchecked lie where the draw rarely goes, since they hold
little signal wire. In the map below (north up, one character a window,
``#`` checked), they are mostly over the chain-state SRAMs along the north
edge, over the pending-data SRAMs along the south edge, and at the keep-out
in the south-west corner::

   ...#..#.......#####
   ##.##..##..#..##.##
   #####..#...#..#####
   #####.##...#..#####
   #####.####.##.#####
   ###################
   ###################
   ################.#.
   ##########.##.####.
   ##############.####
   ##############.####
   ###########..#..###
   ######.....###..###
   #######.#..#.#..###
   #.#####.##...##.###
   .#####.....#.#..###

The SRAMs are black boxes to the deck, so in those windows only the wires
over the macros and the cells in their channels are checked. Each further
seed added fewer new windows (seven for seed 9), so the runs stopped at
seed 9.
The coverage script fails on a run that found markers
(``make drc-coverage-selftest``).
