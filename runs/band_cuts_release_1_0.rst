Band cuts of release 1.0
========================

The top's north and south bands carry the wiring that runs along the slice row, so their heights are set
by the nets that cross them rather than by their cells. ``make band-cuts`` (``scripts/band_cuts.tcl``)
counts those nets at vertical cuts through each band and sets them beside the band's horizontal tracks, so
that a change of the top's outline can be judged before it is made. This run measured release 1.0's placed
top and its global route.

Method
------

The build folder was filled from release 1.0's build, and ``make groute-top THREADS=8 PNR_THREADS=4``
redid the global route of the placed top alone. ``THREADS`` stays at 8 because the release's synthesis
stamps hold it, and with 4 the netlists and every stage would have been made again. The stamps of all
other stages matched, and the router ran on four threads. Its overflow matches the release's:

::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
    Total          1325738        417908           31.52%             2 /  1 / 21
    global route overflow: 21 tracks, by region: elsewhere 2 west_column 0 east_column 0 south_band 14 north_band 5

Cuts are placed every 100 um along each band and over the middle of each slice and each channel, and are
moved onto the nearest gcell edge (7.2 um grid). A net crosses a cut when one of its global route guides on
Metal3 or Metal5 spans the cut within the band's rows. On the placed database, which holds no guides, a net
crosses when the box of its pins spans the cut and one of its pins lies in the band.

Each net takes the kind of the wire it belongs to, traced through the buffers that the flow inserted
(``input``, ``output``, ``fanout``, ``max_length``, ``load_slew``, ``max_cap``, ``rebuffer`` and the like),
so a buffered merge chain still counts as merge chain. The ``repair`` column counts the crossing nets that
such a buffer drives or loads, whatever their kind. Cells that synthesis left without a module name join the
unit that most of their neighbours belong to.

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - ``merge``
     - between two merge nodes, or a merge node and ``u_export``
   * - ``cfg_req``, ``cfg_rsp``
     - between two configuration nodes, or a node and ``u_regs``, by direction
   * - ``slice``
     - to or from a slice pin other than its scan pins
   * - ``scan``
     - scan data alone, or a net that crosses only to reach a scan data pin
   * - ``trunk``
     - clocks, resets, ``scan_en`` and their trees
   * - ``other``
     - everything else, mostly the local nets of one node

The supply of a layer at a cut is its tracks within the band, times one less the router's adjustment for
that layer, less the tracks that power wires and macros take at the cut. The router's own figures are the
capacity and usage that the global route stores for the gcell edges on the cut, summed over the gcell
rows whose middle lies in the band. The router's usage includes the tracks that the adjustments and
blockages take, so ``grt_free`` (capacity less usage) is negative where the router overflowed.

Results
-------

The worst cut of each band, by nets against supply, from the global route:

.. list-table::
   :header-rows: 1

   * - Band
     - Cut (um)
     - Nets
     - Supply (tracks)
     - Router's free tracks
     - By kind
   * - north
     - 2,512.80
     - 393
     - 487.2
     - 118
     - slice 35, scan 15, trunk 34, other 309 (274 on repair buffers)
   * - south
     - 2,512.80
     - 178
     - 162.4
     - -4
     - merge 9, cfg_req 14, slice 80, scan 7, trunk 11, other 57 (106 on repair buffers)

Both worst cuts lie at x = 2,512.80 um, where a TopMetal1 stripe's via stacks take 8 Metal3 and 24
Metal5 tracks from the south band (24 and 72 from the north band). In the south band this is the
cluster of ``u_merge1``'s input buffer, where the router's overflow also lies. The slice nets there are
``u_slice2`` and ``u_slice3``'s ``cfg_rdata`` (27 and 31) and ``u_slice1``'s ``evt_data`` (19). In the north
band most nets join the crossbar to ``u_ingress0`` and ``u_ingress1``.

Over slices 1 to 3 the south band carries 85 to 134 nets (117 over slice 2, 113 over channel 1-2). The
merge chain accounts for 30 to 34 of them (32 data bits, valid and credit), and the configuration requests
for 12 to 15 (address, slice number and valid). The 32-bit answers cross as ``cfg_rsp`` only between
``u_cfg0`` and ``u_cfg1`` (31 to 32 nets at x = 1,310 to 1,807 um). Further east they cross as slice wires,
because the placer put the configuration nodes far west of their slices, and each slice's ``cfg_rdata``
runs along the band to its node's answer register. The median x of each node's cells (um):

.. list-table::
   :header-rows: 1

   * - Node
     - 0
     - 1
     - 2
     - 3
   * - ``u_cfgN``
     - 948
     - 1,984
     - 2,260
     - 2,916
   * - ``u_mergeN``
     - 1,223
     - 2,532
     - 3,970
     - 5,203
   * - slice N middle
     - 790
     - 2,153
     - 3,515
     - 4,878

Over slice 2 the south band thus holds merge 31, requests 15, slice 59, scan 2, trunk 5 and other 5. Of
the slice nets, 54 are ``cfg_rdata`` (32 of slice 3 and 22 of slice 2, the rest of slice 2's leaving the
band west of the cut), and the others are ``cfg_ack``, ``cfg_req`` and ``init_done``. This breakdown was read
with a copy of the script that printed the slice pins at that cut. The pin boxes of the placed top give nearly the same counts where the wiring
runs straight along the band, and more where the cut falls in a node's cluster:

.. list-table::
   :header-rows: 1

   * - South band cut
     - Placed top, pin boxes
     - Global route, guides
   * - slice 0 (792.00)
     - 69
     - 62
   * - channel 0-1 (1,468.80)
     - 94
     - 89
   * - slice 1 (2,152.80)
     - 158
     - 134
   * - channel 1-2 (2,836.80)
     - 129
     - 113
   * - slice 2 (3,513.60)
     - 130
     - 117
   * - channel 2-3 (4,197.60)
     - 98
     - 95
   * - slice 3 (4,874.40)
     - 90
     - 85

Every cut of the global route, south band (``Metal3`` and ``Metal5`` count the crossing nets on each
layer, ``supply`` is in tracks):

::

      cut_um  over       merge cfg_req cfg_rsp slice scan trunk other nets repair Metal3 Metal5 supply grt_free
      108.00  -              0      13       6     1    0     0    16   36     17     13     23  194.4      142
      208.80  -              0      13       9     4    1     0    27   54     26     23     31  194.4      124
      309.60  -              0      12       9     4    1     1    27   54     26     24     30  194.4      124
      410.40  -              0      12       9     4    1     1    27   54     26     24     30  194.4      124
      511.20  -              0      13       9     4    1     0    27   54     26     24     30  194.4      124
      612.00  -              0      13       9     4    1     1    28   56     27     26     30  194.4       98
      712.80  -              0      12       7     4    1     4    28   56     26     26     30  162.4       98
      792.00  slice0         0      12       7     4    2     4    33   62     31     31     31  194.4      116
      813.60  -              0      13       5     4    2     3    35   62     32     26     36  194.4       84
      907.20  -              0      14       1     4    3     4    37   63     33     27     36  162.4       91
     1008.00  -              0      14      24     7    5     9    20   79     32     33     46  194.4       67
     1108.80  -              0      15      32    27    3     6     9   92     27     48     44  162.4       62
     1209.60  -              5      13      32    28    3     6    40  127     31     55     72  194.4       26
     1310.40  -             32      13      32     3    3     5     8   96     58     42     54  194.4       57
     1411.20  -             32      15      32     3    0     3     6   91     56     41     50  194.4       89
     1468.80  channel0-1    33      15      31     3    0     2     5   89     56     40     49  162.4       65
     1512.00  -             33      15      31     3    0     2     5   89     56     40     49  194.4       90
     1612.80  -             33      15      31     3    0     2     6   90     57     38     52  194.4       89
     1713.60  -             33      14      32     3    0     2     6   90     56     37     53  194.4       89
     1807.20  -             32      14      27     3    1     5    10   92     54     39     53  194.4       87
     1908.00  -             31      15       1     3    2     5    37   94     54     39     55  194.4       86
     2008.80  -             30      15       3    17    1     8    45  119     55     54     65  194.4       65
     2109.60  -             27      12       2    36    5     9    38  129     58     58     71  194.4       60
     2152.80  slice1        28      12       1    44    6    10    33  134     68     55     79  194.4       58
     2210.40  -             29      11       2    60    5    11    27  145     83     64     81  194.4       48
     2311.20  -             27      12       0    83    4    15    14  155    106     70     85  194.4       39
     2412.00  -             20      13       0    59    2    14    39  147    103     67     80  194.4       23
     2512.80  -              9      14       0    80    7    11    57  178    106     75    103  162.4       -4
     2613.60  -              5      14       0    67    2     8    55  151    105     63     88  194.4       13
     2707.20  -             20      14       0    54    2     8    18  116    100     55     61  162.4       50
     2808.00  -             30      12       0    53    3     5     7  110     95     51     59  162.4       46
     2836.80  channel1-2    30      12       0    58    3     4     6  113     97     54     59  162.4       51
     2908.80  -             30      13       0    59    3     4     5  114     97     54     60  162.4       40
     3009.60  -             30      13       0    62    2     4     6  117    100     51     66  162.4       41
     3110.40  -             30      14       0    58    1     5     6  114     96     48     66  194.4       41
     3211.20  -             31      14       0    58    2     5     6  116     96     48     68  194.4       64
     3312.00  -             31      14       0    58    2     5     7  117     97     48     69  194.4       64
     3412.80  -             30      13       0    61    3     5     6  118    100     50     68  194.4       63
     3513.60  slice2        31      15       0    59    2     5     5  117    100     48     69  194.4       64
     3607.20  -             32      15       0    58    3     5     6  119     99     52     67  194.4       62
     3708.00  -             33       5       0    51    5     7    17  118     85     56     62  194.4       60
     3808.80  -             28       0       0    63    6    13    20  130     82     56     74  194.4       60
     3909.60  -             18       0       0    76    5    11    50  160     82     66     94  194.4       35
     4010.40  -              8       0       0    48    8    13    50  127     86     55     72  194.4       55
     4111.20  -              1       0       0    47    4     7    36   95     72     40     55  194.4       84
     4197.60  channel2-3    31       0       0    45    3     6    10   95     75     44     51  194.4       57
     4212.00  -             33       0       0    45    3     4     2   87     75     37     50  194.4       68
     4312.80  -             34       0       0    45    3     3     2   87     75     37     50  162.4       68
     4413.60  -             34       0       0    45    3     3     2   87     75     39     48  162.4       60
     4507.20  -             34       0       0    45    3     2     2   86     74     37     49  162.4       69
     4608.00  -             33       0       0    44    3     3     2   85     73     36     49  162.4       62
     4708.80  -             34       0       0    44    3     3     2   86     74     39     47  194.4       61
     4809.60  -             34       0       0    43    3     3     2   85     73     38     47  162.4       69
     4874.40  slice3        34       0       0    43    3     3     2   85     73     38     47  194.4       94
     4910.40  -             34       0       0    43    2     3     6   88     73     38     50  194.4       66
     5011.20  -             27       0       0    42    6    11    22  108     76     50     58  194.4       70
     5112.00  -             14       0       0     8    6    11    44   83     35     33     50  194.4       93
     5212.80  -              4       0       0    22    6     9    67  108     29     41     67  194.4       71
     5313.60  -              5       0       0    32    4     6    27   74     22     33     41  194.4      104
     5407.20  -             24       0       0     0    2     6    13   45     26     18     27  194.4      133
     5508.00  -             32       0       0     0    2     4     2   40     20     17     23  194.4      138
     5608.80  -              0       0       0     0    0     1     2    3      2      2      1  194.4      175
     5709.60  -              0       0       0     0    0     0     0    0      0      0      0  194.4      178

North band:

::

      cut_um  over       merge cfg_req cfg_rsp slice scan trunk other nets repair Metal3 Metal5 supply grt_free
      108.00  -              0       0       0     0   17    16    35   68     43     26     42  583.2      498
      208.80  -              0       0       0     1   22    35    91  149     70     68     81  583.2      411
      309.60  -              0       0       0     1   18    34   150  203     86    105     98  583.2      353
      410.40  -              0       0       0     1   22    35   183  241    103    118    124  583.2      315
      511.20  -              0       0       0     1   30    35   170  236    108    109    127  583.2      321
      612.00  -              0       0       0     1   23    34   186  244    117    111    135  583.2      239
      712.80  -              0       0       0     1   19    34   164  218    108    107    111  487.2      266
      792.00  slice0         0       0       0     1   22    25   127  175    110     76     99  583.2      392
      813.60  -              0       0       0     1   20    24   127  172    112     72    100  583.2      300
      907.20  -              0       0       0     1   17    23   248  289    145    128    163  487.2      202
     1008.00  -              0       0       0     4   13    28   172  217    120     88    129  583.2      250
     1108.80  -              0       0       0    12   22    33   195  262    156    113    150  487.2      244
     1209.60  -              0       0       0    38   28    30   174  270    176    115    155  583.2      239
     1310.40  -              0       0       0    24   15    34   183  256    171    107    149  583.2      245
     1411.20  -              0       0       0     1   16    26   150  193    166     76    117  583.2      377
     1468.80  channel0-1     0       0       0     1   14    21   144  180    158     83     97  487.2      316
     1512.00  -              0       0       0     1   22    26   156  205    154     91    114  583.2      360
     1612.80  -              0       0       0     1   37    32   214  284    181    136    148  583.2      277
     1713.60  -              0       0       0     1   16    29   237  283    188    126    157  583.2      278
     1807.20  -              0       0       0     1   17    31   261  310    201    137    173  583.2      252
     1908.00  -              0       0       0     1   24    32   282  339    221    158    182  583.2      218
     2008.80  -              0       0       0     1   27    27   271  326    220    153    173  583.2      236
     2109.60  -              0       0       0     1   16    26   250  293    213    135    158  583.2      268
     2152.80  slice1         0       0       0     1   12    24   235  272    213    123    149  583.2      295
     2210.40  -              0       0       0     1   17    21   274  313    212    133    180  583.2      257
     2311.20  -              0       0       0     1   25    23   321  370    246    153    218  583.2      198
     2412.00  -              0       0       0    10   10    35   307  362    238    165    197  583.2      135
     2512.80  -              0       0       0    35   15    34   309  393    274    171    222  487.2      118
     2613.60  -              0       0       0    18   16    34   299  367    282    161    206  583.2      126
     2707.20  -              0       0       0     1   13    32   285  331    277    148    183  487.2      171
     2808.00  -              0       0       0     1   14    19   268  302    191    121    182  487.2      172
     2836.80  channel1-2     0       0       0     1   12    19   301  333    208    139    195  487.2      144
     2908.80  -              0       0       0     1   18    20   258  297    215    124    173  487.2      168
     3009.60  -              0       0       0     1   25    21   250  297    161    130    167  487.2      193
     3110.40  -              0       0       0     1   19    26   295  341    210    148    193  583.2      149
     3211.20  -              0       0       0     1   10    30   333  374    217    162    212  583.2      187
     3312.00  -              0       0       0     1   21    27   304  353    222    154    200  583.2      200
     3412.80  -              0       0       0     1   17    28   310  356    231    163    193  583.2      203
     3513.60  slice2         0       0       0     1   21    28   289  339    230    151    189  583.2      211
     3607.20  -              0       0       0     1   22    32   276  331    221    157    174  583.2      222
     3708.00  -              0       0       0     1   18    24   235  278    201    123    155  583.2      289
     3808.80  -              0       0       0     8   26    31   250  315    196    136    179  583.2      250
     3909.60  -              0       0       0    33   11    32   259  335    200    149    186  583.2      239
     4010.40  -              0       0       0     7   11    27   245  290    184    120    170  583.2      286
     4111.20  -              0       0       0     1   18    15   318  352    182    141    212  583.2      218
     4197.60  channel2-3     0       0       0     1   13    12   210  236    161    103    133  583.2      234
     4212.00  -              0       0       0     1    8    16   198  223    148     94    129  583.2      254
     4312.80  -              0       0       0     1   13    11   139  164    115     69     95  487.2      322
     4413.60  -              0       0       0     1   21    18   173  213    110     98    115  487.2      242
     4507.20  -              0       0       0     1   20    24   184  229    106    106    124  487.2      245
     4608.00  -              0       0       0     1   15    24   171  211    105     90    121  487.2      240
     4708.80  -              0       0       0     1   22    19   179  221     97     98    123  583.2      227
     4809.60  -              0       0       0     1    8    28   171  208     84     93    116  487.2      265
     4874.40  slice3         0       0       0     1    6    26   171  204     81    100    106  583.2      343
     4910.40  -              0       0       0     1   20    26   139  186     78     85    103  583.2      284
     5011.20  -              0       0       0     0   19    23   110  152     57     71     81  583.2      404
     5112.00  -              0       0       0     8   12    29   107  156     41     67     89  583.2      396
     5212.80  -              0       0       0    17   15    22   103  157     36     68     89  583.2      389
     5313.60  -              0       0       0     5   19    21   101  146     28     80     66  583.2      407
     5407.20  -              0       0       0     0   14     8   164  186     27     88     99  583.2      370
     5508.00  -              0       0       0     0    8    10    72   90     27     45     45  583.2      468
     5608.80  -              0       0       0     0    0     2    25   27     25      5     22  583.2      532
     5709.60  -              0       0       0     0    0     0    10   10     10      0     10  583.2      548

South band at 8 rows
--------------------

At 8 rows (30.24 um) the south band holds 72 tracks on each of Metal3 and Metal5 (pitch 0.42 um). After
the adjustments (0.5 and 0.15) that is 36.0 and 61.2 tracks, 97.2 in all. At a stripe cut the via stacks
take tracks from every rail, and with 9 rails in place of 17 they would take about 4 Metal3 and 12
Metal5 tracks, leaving about 81. That figure is an estimate from the 60.48 um band's losses and was not
measured.

Against 97.2 tracks, the 117 nets over slice 2 and 134 over slice 1 would overfill the band. The 60.48 um
band runs at 0.60 of its supply over slice 2 (117 of 194.4 tracks) and still overflows at its worst cut.
Filled to about half of 97.2 tracks, the 8-row band would carry about 49 nets at every cut. Over slices 1
and 2, away from the merge nodes' clusters, the merge chain and the requests alone come to 39 to 48. The answers would have to
leave the band, either by keeping each configuration node under its own slice, which would shorten the
``cfg_rdata`` runs to the node and leave the 32-bit answer chain, or by the narrower answer path that run
record ``top_closure`` names.

Not measured
------------

The die margin below the south band (11.34 um) and above the north band also holds tracks that the
router uses. The supply counts only the band, and the router's figures only the gcell rows whose middle
lies in it (rows 2 to 9 and 145 to 169), so both leave part of the margin out. Pin shapes on the bands'
rows and the router's own blockage reductions were not counted in the supply, so the router's free tracks
and the supply less the nets differ (64 against 77 over slice 2). Vertical demand, the west and east columns and the 8-row band
itself were not measured: no layout with an 8-row band was made. The self-test (``make
band-cuts-selftest``) failed as intended on the placed top with its south band's region taken out::

    band-cuts-selftest: expected failure, FAIL no region south_band in build/test_scripts/selftest/no_south_band.odb
