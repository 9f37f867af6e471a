DRC coverage over eleven draws
==============================

The sign-off DRC check runs the deck on 47 windows drawn from the die's 234
(18 columns by 13 rows, about 9.6 um square, each with a halo of about
0.6 um). The whole run s3 drew one set. We ran ``signoff run --only drc``
ten more times with ``--seed`` 1 to 10, each into its own ``--out`` folder
and one at a time (runs d1 to d10, d5 to d10 on 2026-12-21, five to six
minutes each), on the GDS of the routed layout r2. That GDS is the one
that run s4 rebuilt from a clean checkout: a layout comparison in KLayout
found no difference, and the files differ only in the date fields of their
records.

The report names the drawn windows only by their layouts
(``drc/windowN.gds``). ``scripts/drc_windows.py`` places each layout on the
window grid from the extent of its via shapes and prints the lists, the
counts and the map below::

  python3 scripts/drc_windows.py --def build/dpd_lse/final.def \
    build/signoff/dpd_lse build/signoff_drc_seed1 build/signoff_drc_seed2 \
    ... build/signoff_drc_seed10

=====  ========  ===========================  =======  ============================
run    seed      windows drawn / new          result   markers not judged
=====  ========  ===========================  =======  ============================
s3     default   47 / 47                      pass     19,948 in 12 stock rules
d1     1         47 / 33                      pass     19,889 in 11 stock rules
d2     2         47 / 22                      pass     19,763 in 12 stock rules
d3     3         47 / 20                      pass     19,725 in 12 stock rules
d4     4         47 / 16                      pass     19,536 in 12 stock rules
d5     5         47 / 11                      pass     19,680 in 12 stock rules
d6     6         47 / 6                       pass     19,603 in 12 stock rules
d7     7         47 / 8                       pass     20,662 in 12 stock rules
d8     8         47 / 7                       pass     20,150 in 12 stock rules
d9     9         47 / 4                       pass     19,657 in 11 stock rules
d10    10        47 / 2                       pass     19,563 in 12 stock rules
=====  ========  ===========================  =======  ============================

Every draw passed with no judged marker, so nothing was fixed. Together the
eleven draws reached 176 of the 234 windows (75.2%); the first five had
reached 138. No draw reached the other 58 windows, which are 24.8% of the
die. 34 windows lie mostly over the eight SRAM macros, which are black boxes
with no layout, or over the margin outside the core, and 9 of them were
drawn. Of the 200 windows that are mostly standard cells, 33 (16.5%) were
reached by no draw, so a rule break in those windows would be unseen. The
draws are not uniform: the last ones added 4 and 2 new windows, and the
west column and the south row are rarely drawn, so more seeds would close
the gap only slowly.

Windows reached by any draw (``#``), row 12 at the top, column 0 at the
west edge::

   12 ..#.##.########...
   11 .################.
   10 .##########.#####.
    9 ..#####.######.##.
    8 .######.##.####.#.
    7 ###############.#.
    6 #######.#########.
    5 .################.
    4 ################..
    3 ..###########.###.
    2 .#########.######.
    1 ..#..######....##.
    0 ...#...#.###...#..

Column 17 holds the three spectra-store macros, and the south rows hold the
capture, FFT and weight macros.

Release 2.1
-----------

On release 2.1's routed layout (run g2, whose final DEF the release run
rebuilds), the whole run g2 drew the default set and we ran ``signoff run
signoff/dpd_lse_1475_r21.toml --only drc`` eight more times with
``--seed`` 1 to 8, each into its own ``--out`` folder and one at a time
(runs d11 to d18, three to eight minutes each). The window grid is again
18 columns by 13 rows over the die, here about 9.7 by 9.8 um each::

  python3 scripts/drc_windows.py --def build/grade21/dpd_lse/final.def \
    build/signoff/dpd_lse_1475_r21 DRC_SEED1 ... DRC_SEED8

=====  ========  ===========================  =======  ============================
run    seed      windows drawn / new          result   markers not judged
=====  ========  ===========================  =======  ============================
g2     default   47 / 47                      pass     20,890 in 12 stock rules
d11    1         47 / 32                      pass     20,530 in 13 stock rules
d12    2         47 / 25                      pass     21,000 in 13 stock rules
d13    3         47 / 24                      pass     20,941 in 13 stock rules
d14    4         47 / 13                      pass     21,746 in 13 stock rules
d15    5         47 / 16                      pass     20,315 in 13 stock rules
d16    6         47 / 6                       pass     21,131 in 13 stock rules
d17    7         47 / 8                       pass     21,162 in 13 stock rules
d18    8         47 / 4                       pass     20,852 in 12 stock rules
=====  ========  ===========================  =======  ============================

Every draw passed with no judged marker. The nine draws reached 175 of the
234 windows (74.8%), and 59 (25.2%) were reached by none. Of the 200
windows that are mostly standard cells, 32 (16.0%) were never drawn; of the
34 over the macros or the margin, 7 were. As on release 1.0, the last draws
added few new windows, and the west column and the south row are rarely
drawn::

   12 ..#.##.#######....
   11 ..##.############.
   10 .################.
    9 ..###############.
    8 .##.###.##.######.
    7 .##############.#.
    6 #################.
    5 ####.############.
    4 #############.##..
    3 ..###########.###.
    2 ..########.#.####.
    1 ..#..######...####
    0 ...#..#..###...#..

Release 2.3
-----------

Release 2.3's fix changes M1 to M3 over x 115 to 134 um and y 77 to 81 um,
the windows of columns 11 to 13 in rows 7 and 8 of the grid below. The
whole run draws 47 windows, so six more draws ran with ``--only drc`` and
``--seed`` 1 to 6 on the final layout that the release run rebuilds, each
into its own ``--out`` folder (runs d21 to d26, ``make r23-layout`` at
commit ``3a4d91a``):

=====  ========  ===========================  =======  ============================
run    seed      windows drawn / new          result   markers not judged
=====  ========  ===========================  =======  ============================
d21    1         47 / 47                      pass     20,508 in 12 stock rules
d22    2         47 / 31                      pass     21,292 in 13 stock rules
d23    3         47 / 28                      pass     21,057 in 13 stock rules
d24    4         47 / 16                      pass     21,782 in 13 stock rules
d25    5         47 / 20                      pass     20,460 in 13 stock rules
d26    6         47 / 9                       pass     21,244 in 13 stock rules
=====  ========  ===========================  =======  ============================

Every draw passed, and together they reached 151 of the 234 windows, all
six windows of the fix among them::

   12 ..#..#.#######....
   11 ..####.##########.
   10 .################.
    9 ...######.###..#..
    8 .##.###.##.######.
    7 ..#############.#.
    6 #######.########..
    5 .###.#######.####.
    4 ###.##.####....##.
    3 ...###.#.####.###.
    2 ..###.####.#.####.
    1 ......#####....##.
    0 ...#..#..###......

The router's own rule check covers the fix's region in full: the ECO's
check stage compares the changed nets' region and 5 um around it with
release 2.2's, and sign-off's routing check passed on it.

Release 2.4
-----------

Release 2.4's fix changes M1 to M3 around groups 15, 16 and 17, over x 96
to 161 um and y 77 to 81 um, the windows of columns 9 to 16 in rows 7 and
8. Ten draws ran with ``--only drc`` and ``--seed`` 1 to 10 on the final
layout of ``make r24-layout`` at commit ``abfe172`` (runs d31 to d40, each
into its own ``--out`` folder, one at a time), whose final DEF equals the
one that release run s15 signed off (SHA-256 ``09f3fa4c...``). With s15's
own draw:

=====  ========  ===========================  =======  ============================
run    seed      windows drawn / new          result   markers not judged
=====  ========  ===========================  =======  ============================
s15    default   47 / 47                      pass     20,890 in 12 stock rules
d31    1         47 / 32                      pass     20,508 in 12 stock rules
d32    2         47 / 25                      pass     21,292 in 13 stock rules
d33    3         47 / 23                      pass     21,057 in 13 stock rules
d34    4         47 / 13                      pass     21,782 in 13 stock rules
d35    5         47 / 16                      pass     20,460 in 13 stock rules
d36    6         47 / 8                       pass     21,244 in 13 stock rules
d37    7         47 / 8                       pass     21,243 in 13 stock rules
d38    8         47 / 4                       pass     20,984 in 13 stock rules
d39    9         47 / 2                       pass     21,113 in 13 stock rules
d40    10        47 / 2                       pass     21,227 in 12 stock rules
=====  ========  ===========================  =======  ============================

Every draw passed, and together they reached 180 of the 234 windows. Of
the fix's 16 windows, two were reached by none: column 10 of row 8, which
holds 8 of group 15's 15 used cells, and column 15 of row 7, which the
wires to group 17 may cross. The router's own rule check covers the
fix's region in full (the changed nets' region and 5 um around it, against
release 2.2's layout, clean in the second round), and sign-off's routing
check passed on it; the kit's deck did not run there::

   12 ..#.##.#######....
   11 ..###############.
   10 .################.
    9 ..############.##.
    8 .##.###.##.######.
    7 ###############.#.
    6 #################.
    5 ####.############.
    4 #################.
    3 ..###########.###.
    2 .#########.######.
    1 ..#..######...####
    0 ...#..#..###...#..


Release 2.5
-----------

Release 2.5's fix changes M1 to M3 along its 45 nets, which run between groups
14, 15, 16, 17, 21 and 9 and the bridge, and touch 28 windows (column.row):
columns 7 to 16 of row 8, 6 to 10 and 13 of row 7, column 10 of rows 4 to 11,
and 9.9, 9.10, 11.11, 12.9, 12.11 and 12.12. Five draws ran with ``--only drc``
and ``--seed`` 1 to 5 on the final layout of ``make r25-layout`` in the work
tree while commits ``d1aacd8`` and ``a702ce2`` landed, neither of which changes
an input of the layout (runs d41 to d45, each into its own ``--out`` folder, one
at a time), whose final DEF (SHA-256 ``f7c92d1c...``) equals the one that
release run s16 signed off. With the release run's own draw:

=====  ========  ===========================  =======  ============================
run    seed      windows drawn / new          result   markers not judged
=====  ========  ===========================  =======  ============================
s16    default   47 / 47                      pass     21,166 in 12 stock rules
d41    1         47 / 32                      pass     20,508 in 12 stock rules
d42    2         47 / 25                      pass     21,292 in 13 stock rules
d43    3         47 / 23                      pass     21,057 in 13 stock rules
d44    4         47 / 13                      pass     21,782 in 13 stock rules
d45    5         47 / 16                      pass     20,460 in 13 stock rules
=====  ========  ===========================  =======  ============================

Every draw passed, and together they reached 156 of the 234 windows. Of the
fix's 28 windows, four were reached by none: 7.8, 9.9, 10.8 and 16.8. The
router's own rule check covers the fix's region in full (the changed nets'
region and 5 um around it, against release 2.2's layout, clean in the first
round), and sign-off's routing check passed on it; the kit's deck did not run on
those four::

   12 ..#.#..#######....
   11 ..#.##.##.######..
   10 .################.
    9 ..##.####.###..##.
    8 .##.###.##.#####..
    7 .##############.#.
    6 #######.########..
    5 ####.############.
    4 ###.##.####.#.##..
    3 ...###.#.####.###.
    2 ..######.#.#.####.
    1 ..#..######...###.
    0 ...#..#..###...#..
