Runs
====

Every run is at SS with 5% OCV and 30 ps setup uncertainty, against the
1000 ps implementation period, with ideal clocks up to placement and
propagated clocks from the clock tree on. Hold is the worst of SS and FF
from the clock tree on. Figures that rest on the SRAMs' typical-only
views, or at the top on the partitions' abstracts, are estimates, and
global route figures rest on the router's own parasitic estimate.

====== ========== ============ ========== ======== ========== ======== ========= ======== ======= ========== ===========
Run    Date       Level        Stage      WNS (ps) TNS (ns)   Hold     Overflow  DRC      Cells   Cell area  Utilization
                                                              (ps)                                (um2)
====== ========== ============ ========== ======== ========== ======== ========= ======== ======= ========== ===========
S1     2026-12-22 niu_lane     synthesis                                                  34,676  4,732
S1     2026-12-22 niu_engine   synthesis                                                  14,631  2,156
S1     2026-12-22 niu_top      synthesis                                                  14,036  2,685
S2     2026-12-22 niu_engine   synthesis                                                  17,374  2,665
E1     2026-12-22 niu_engine   placement  -219.8   -62.8      18.4                        18,952             57.5%
E3     2026-12-22 niu_engine   placement  -173.8   -33.7      18.4                        19,016  2,809      57.5%
E4     2026-12-22 niu_engine   placement  +1.3     0.0        18.4                        18,739  2,803      56.5%
E5     2026-12-22 niu_engine   placement  +2.7     0.0        18.4                        18,924             55.9%
L3     2026-12-22 niu_lane     placement  -133.9   -68.7      19.0                        40,896  5,513      59.0%
L4     2026-12-22 niu_lane     placement  +1.1     0.0        15.7                        38,380             54.6%
C1     2026-12-22 niu_lane     global     +1.7     0.0        -8.4                        37,146             53.8%
T1     2026-12-22 niu_top      placement  +9.6     0.0        -80728                      17,743  3,068      18.2%
T2     2026-12-22 niu_top      placement  +2.0     0.0        20.0                        17,743  3,071      18.4%
L5     2026-12-22 niu_lane     placement  +3.0     0.0        18.5                        40,046  5,502      54.3%
E6     2026-12-22 niu_engine   placement  +6.9     0.0        18.4                        19,058  2,834      56.7%
T3     2026-12-22 niu_top      placement  -48.9               19.4                        18,057             15.7%
L6     2026-12-23 niu_lane     placement  +0.7     0.0        18.7                        43,163  5,767      55.5%
E7     2026-12-23 niu_engine   placement  +1.5     0.0        18.4                        21,765  3,237      57.2%
K5     2026-12-23 niu_engine   clock tree -20.4    -0.1       6.8                         24,989             66.0%
K6     2026-12-23 niu_engine   clock tree -44.6    -0.1       7.7                         28,119  3,748      66.0%
G1     2026-12-23 niu_engine   global                                  511
K7     2026-12-23 niu_lane     clock tree -3.7     -0.0       3.2                         50,474  6,404      61.5%
R1     2026-12-23 niu_lane     global     -85.5    -6.5       -23.4    0                  50,474             61.5%
R1     2026-12-23 niu_lane     repair     -140.7   -0.4       -10.4                       51,354             62.2%
K8     2026-12-23 niu_engine   clock tree -130.0   -0.9       7.1                         27,257             65.1%
E8     2026-12-23 niu_engine   placement  +3.2     0.0        18.4                        21,708  3,234      57.1%
K9     2026-12-23 niu_engine   clock tree -44.6    -0.7       -40.8                       26,406             64.0%
G2     2026-12-23 niu_engine   global     -123.3   -19.1      -47.4    0                  26,406             64.0%
G2     2026-12-23 niu_engine   repair     -76.1    -3.9       -22.5                       27,007             64.8%
R2     2026-12-23 niu_lane     global     -85.5    -6.5       -23.4    0                  50,474             61.5%
R2     2026-12-23 niu_lane     repair     -90.1    -0.7       -55.7                       51,167             62.0%
L7     2026-12-23 niu_lane     placement  +1.4     0.0        18.6                        43,100             55.0%
E9     2026-12-23 niu_engine   placement  +6.7     0.0        18.4                        21,588             56.9%
K10    2026-12-23 niu_lane     clock tree -31.7    -0.1       -132.7                      50,655             61.2%
K12    2026-12-23 niu_lane     clock tree -118.1   -2.5       8.0                         48,409             59.7%
K13    2026-12-23 niu_engine   clock tree -33.9    -0.8       -30.6                       26,591             64.2%
G3     2026-12-23 niu_engine   global     -87.5    -10.1      -55.0    0                  26,591             64.2%
G3     2026-12-23 niu_engine   repair     -82.2    -5.4       -14.0                       27,183             65.0%
K14    2026-12-23 niu_engine   clock tree -25.7    -0.1       3.9                         26,319             63.8%
G4     2026-12-23 niu_engine   global     -72.4    -8.0       -26.1    0                  26,319             63.8%
G4     2026-12-23 niu_engine   repair     -31.4    -0.2       8.0                         26,848             64.5%
K15    2026-12-23 niu_lane     clock tree -4.5     -0.0       5.8                         47,122             58.6%
R3     2026-12-23 niu_lane     global     -127.9   -5.2       -23.7    0                  47,122             58.6%
R3     2026-12-23 niu_lane     repair     -14.5    -0.2       6.0                         48,027             59.3%
E10    2026-12-23 niu_engine   placement  +3.2     0.0        18.3                        21,623             57.0%
L8     2026-12-23 niu_lane     placement  +0.8     0.0        18.6                        42,865             55.3%
K16    2026-12-23 niu_engine   clock tree -54.8    -0.2       6.6                         26,793             64.3%
G5     2026-12-23 niu_engine   global     -98.6    -14.4      -19.4    0                  26,793             64.3%
G5     2026-12-23 niu_engine   repair     -73.7    -0.3       -32.3                       27,310             65.1%
K17    2026-12-23 niu_lane     clock tree -10.1    -0.0       2.8                         46,791             59.0%
R4     2026-12-23 niu_lane     global     -257.7   -13.9      -31.2    0                  46,791             59.0%
R4     2026-12-23 niu_lane     repair     -37.8    -0.1       2.1                         47,479             59.5%
D1     2026-12-23 niu_engine   final      -99.9    -2.4       4.7                0        27,310             65.1%
D2     2026-12-23 niu_lane     final      -79.9    -1.8       25.2               2        47,479  6,186      59.5%
T4     2026-12-23 niu_top      placement  +5.2     0.0        19.7                        17,836  3,032      16.1%
K20    2026-12-23 niu_top      clock tree -120.9   -2.6       -97.2                       21,778             18.1%
X1     2026-12-23 niu_lane     ECO        +0.3     0.0        10.0                        47,737
G7     2026-12-23 niu_top      global     -467.3   -50.3      -219.6   166,036            21,778             18.1%
T5     2026-12-23 niu_top      placement  +1.6     0.0        21.2                        17,813             12.6%
K21    2026-12-23 niu_top      clock tree -160.2   -3.9       -167.4                      21,750             14.1%
G8     2026-12-23 niu_top      global     -471.5   -110.7     -274.1   125,685            21,750             14.1%
L9     2026-12-23 niu_lane     placement  +0.4     0.0        18.6                        42,887             55.4%
E11    2026-12-23 niu_engine   placement  +4.5     0.0        18.3                        21,635             57.0%
K22    2026-12-23 niu_lane     clock tree -12.4    -0.0       2.1                         47,012             59.1%
K23    2026-12-23 niu_engine   clock tree -35.5    -0.1       7.0                         26,673             64.2%
R5     2026-12-23 niu_lane     global     -119.9   -19.9      -47.4    0                  47,012             59.1%
R5     2026-12-23 niu_lane     repair     -34.0    -0.1       -12.5                       48,202             60.0%
G9     2026-12-23 niu_engine   global     -108.5   -27.3      -30.4    0                  26,673             64.2%
G9     2026-12-23 niu_engine   repair     -83.3    -1.1       2.7                         27,755             65.6%
D3     2026-12-23 niu_lane     final      -71.2    -4.0       22.3               1        48,202             60.0%
D4     2026-12-23 niu_engine   final      -103.6   -5.2       12.6               0        27,755             65.6%
T8     2026-12-23 niu_top      placement  -34.2    -0.1       20.7                        17,723             16.3%
G10    2026-12-23 niu_top      global     -189.8   -14.4      3.4      101,504            17,723             16.3%
T9     2026-12-23 niu_top      placement  -56.0    -0.1       21.0                        18,641             16.5%
G11    2026-12-23 niu_top      global     -201.3   -8.5       3.8      72,814             18,641             16.5%
T10    2026-12-23 niu_top      placement  -120.7   -0.3       20.3                        19,096             16.8%
G12    2026-12-23 niu_top      global     -165.9   -14.3      3.1      86,307             19,096             16.8%
T11    2026-12-23 niu_top      placement  -237.7   -1.0       20.1                        18,539             16.2%
G13    2026-12-23 niu_top      global     -438.2   -10.0      3.1      62,378             18,539             16.2%
T13    2026-12-23 niu_top      placement  -392.4   -2.3       20.1                        19,338             16.9%
G15    2026-12-23 niu_top      global     -597.6   -21.6      3.1      252,963            19,338             16.9%
T14    2026-12-23 niu_top      placement  +3.9     0.0        18.8                        18,683             16.5%
G16    2026-12-23 niu_top      global     -165.6   -7.5       1.9      78,141             18,683             16.5%
T15    2026-12-23 niu_top      placement  -209.2   -12.6      18.8                        18,685             16.5%
G17    2026-12-23 niu_top      global                                  106,844            18,685             16.5%
T16    2026-12-23 niu_top      placement  +3.9     0.0        18.8                        18,677             16.5%
G18    2026-12-23 niu_top      global     -165.4   -3.4       1.9      78,106             18,677             16.5%
T17    2026-12-23 niu_top      placement  -89.4    -0.3       19.8                        18,797             16.6%
G19    2026-12-23 niu_top      global     -241.8   -12.1      3.2      76,657             18,797             16.6%
G21    2026-12-23 niu_top      global     -355.1   -11.6      1.9      71,920             18,677             16.5%
T18    2026-12-23 niu_top      placement  +4.7     0.0        19.4                        18,727             16.5%
G20    2026-12-23 niu_top      global     -162.7   -7.4       2.7      81,424             18,727             16.5%
T19    2026-12-24 niu_top      placement  +2.3     0.0        18.6                        19,083             16.7%
G22    2026-12-24 niu_top      global     -110.2   -8.1       -48.8    32,960             19,083             16.7%
T20    2026-12-24 niu_top      placement  -264.6   -18.1      18.6                        19,032             16.7%
G23    2026-12-24 niu_top      global     -390.6   -32.3      -48.8    46,370             19,032             16.7%
T21    2026-12-24 niu_top      placement  -320.4   -19.8      18.6                        19,040             16.7%
G24    2026-12-24 niu_top      global     -454.6   -33.5      -48.8    48,682             19,040             16.7%
X3     2026-12-24 niu_lane     ECO        +0.2     0.0        0.4                         48,202             60.0%
X4     2026-12-24 niu_engine   ECO        -39.7    -0.0       2.8                         27,755             65.6%
T22    2026-12-24 niu_top      placement  +2.3     0.0        18.6                        19,085             16.7%
K24    2026-12-24 niu_top      clock tree -56.2    -2.3       -25.7                       29,193             20.9%
G25    2026-12-24 niu_top      global     -1121.0  -176.0     -253.4   153,322            29,193             20.9%
X5     2026-12-24 niu_lane     ECO        +0.2     0.0        0.4                         48,202             60.0%
D5     2026-12-24 niu_lane     final      -0.9     -0.0       24.2                        48,202             60.0%
X6     2026-12-24 niu_engine   ECO        -39.7    -0.0       2.8                         27,755             65.6%
D6     2026-12-24 niu_engine   final      -31.1    -0.2       12.6                        27,755             65.6%
G26    2026-12-24 niu_top      global     -139.8   -7.7       -48.8    32,723             19,085             16.7%
T23    2026-12-24 niu_top      placement  +3.1     0.0        19.4                        19,103             16.7%
K25    2026-12-24 niu_top      clock tree -33.5    -0.1       -101.8                      23,210             18.8%
G27    2026-12-24 niu_top      global     -753.1   -136.7     -297.6   137,295            23,210             18.8%
K26    2026-12-24 niu_top      clock tree -77.2    -1.6       -8.7                        27,079             20.2%
G28    2026-12-24 niu_top      global     -989.8   -266.4     -240.0   162,573            27,079             20.2%
K27    2026-12-24 niu_top      clock tree -35.1    -0.2       -17.7                       26,871             20.1%
G29    2026-12-24 niu_top      global     -1088.6  -121.8     -192.4   152,804            26,871             20.1%
K28    2026-12-24 niu_top      clock tree -53.5    -0.8       -81.7                       23,342             18.8%
K29    2026-12-24 niu_top      clock tree -38.6    -0.2       -83.8                       23,203             18.8%
K30    2026-12-24 niu_top      clock tree -8.4     -0.0       -5.3                        22,693             19.0%
G30    2026-12-24 niu_top      global     -670.5   -92.9      -173.2   97,731             22,693             19.0%
K31    2026-12-24 niu_top      clock tree stopped
T24    2026-12-24 niu_top      placement  -83.4    -4.8       19.4                        19,141             16.8%
G31    2026-12-24 niu_top      global     -248.2   -19.7      -49.0    60,986             19,141             16.8%
T25    2026-12-24 niu_top      placement  -65.8    -2.4       19.4                        19,048             16.7%
G32    2026-12-24 niu_top      global     -159.5   -9.6       -49.0    29,605             19,048             16.7%
T26    2026-12-24 niu_top      placement  -74.3    -3.1       19.4                        18,882             16.6%
G33    2026-12-24 niu_top      global     -180.5   -11.2      -50.3    26,105             18,882             16.6%
T27    2026-12-24 niu_top      placement  -80.6    -1.8       20.0                        20,630             18.0%
G34    2026-12-24 niu_top      global     -209.5   -15.0      -49.2    65,153             20,630             18.0%
T28    2026-12-24 niu_top      placement  +3.0     0.0        20.2                        19,672             17.4%
G35    2026-12-24 niu_top      global     -111.2   -9.8       -50.0    67,291             19,672             17.4%
T29    2026-12-24 niu_top      placement  +3.0     0.0        20.2                        19,759             17.5%
G36    2026-12-24 niu_top      global     -74.2    -8.2       -50.0    34,180             19,759             17.5%
T30    2026-12-24 niu_top      placement  +3.0     0.0        20.2                        19,906             17.6%
G37    2026-12-24 niu_top      global     -93.8    -19.1      -50.0    5,934              19,906             17.6%
T31    2026-12-24 niu_top      placement
K32    2026-12-24 niu_top      clock tree
G38    2026-12-24 niu_top      global                                  68,419
T32    2026-12-24 niu_top      placement
G40    2026-12-24 niu_top      global                                  6,498
T33    2026-12-24 niu_top      placement
G41    2026-12-24 niu_top      global     -117.7                       5,242
G42    2026-12-24 niu_top      global                                  12,633
T34    2026-12-24 niu_top      placement  +3.7                                            19,880
K33    2026-12-24 niu_top      clock tree -258.1              -13.1                       24,420
G39    2026-12-24 niu_top      global     -385.4                       40,523             24,420
X9     2026-12-24 niu_lane     ECO        +0.4     0.0        0.3                         48,203             60.0%
D7     2026-12-24 niu_lane     final      -1.5     -0.0       24.5                        48,203             60.0%
X10    2026-12-24 niu_engine   ECO        -46.9    -0.0       6.2                         27,755             65.6%
D8     2026-12-24 niu_engine   final      -33.1    -0.6       10.5                        27,755             65.6%
T35    2026-12-24 niu_top      placement  +1.4     0.0        20.1                        19,886             17.6%
K34    2026-12-24 niu_top      clock tree -232.6   -3.8       -24.3                       24,446             20.3%
G43    2026-12-24 niu_top      global     -266.6   -42.9      -70.0    64,046             24,446             20.3%
K35    2026-12-24 niu_top      clock tree stopped
K36    2026-12-24 niu_top      clock tree -222.2   -159.0     -42.3                       25,970             21.1%
G44    2026-12-24 niu_top      global     -446.7   -389.9     -105.8   155,221            25,970             21.1%
R6     2026-12-24 niu_top      repair     stopped
R7     2026-12-24 niu_top      repair     -253.8   -26.4      -47.8
K37    2026-12-24 niu_top      clock tree -232.6   -3.8       -24.3                       24,446             20.3%
G45    2026-12-24 niu_top      global     -292.1   -48.8      -72.7    64,418             24,446             20.3%
R8     2026-12-24 niu_top      repair     -234.7   -12.4      -51.8
R9     2026-12-24 niu_top      route      stopped
K38    2026-12-24 niu_top      clock tree -294.6   -296.3     -79.2                       25,904             21.0%
G46    2026-12-24 niu_top      global     -470.5   -694.7     -167.8   192,704            25,904             21.0%
K39    2026-12-24 niu_top      clock tree -95.9    -25.5      -116.9                      25,800             21.0%
G47    2026-12-24 niu_top      global     -260.3   -61.8      -118.7   187,419            25,800             21.0%
G48    2026-12-24 niu_top      global     -337.2   -80.4      -130.4   7,914              21,344             18.8%
G49    2026-12-24 niu_top      global                                  5,076              19,886             17.6%
K40    2026-12-24 niu_top      clock tree -236.8   -6.4       -24.2                       24,439             20.3%
G50    2026-12-24 niu_top      global     -365.1   -36.0      -51.4    24,687             24,439             20.3%
K41    2026-12-24 niu_top      clock tree -141.2   -18.8      -12.8                       25,767             21.0%
G51    2026-12-24 niu_top      global     -570.9   -105.9     -62.0    118,980            25,767             21.0%
K42    2026-12-24 niu_top      clock tree -236.8   -5.8       -24.2                       24,439             20.3%
G52    2026-12-24 niu_top      global     -308.9   -39.6      -55.7    25,536             24,439             20.3%
K43    2026-12-24 niu_top      clock tree -236.8   -17.5      -59.2                       24,409             20.3%
G53    2026-12-24 niu_top      global     -293.9   -99.7      -69.0    17,666             24,409             20.3%
K44    2026-12-24 niu_top      clock tree -236.8   -16.1      -59.2                       24,406             20.3%
G54    2026-12-24 niu_top      global     -304.2   -46.7      -68.4    17,422             24,406             20.3%
R10    2026-12-24 niu_top      route      -317.8   -66.6      -201.0             5,225    25,243             20.7%
X11    2026-12-24 niu_engine   ECO        stopped
D9     2026-12-24 niu_top      final      -311.3   -22.4      -182.5             5,225    25,243  3,985      20.7%
K45    2026-12-24 niu_top      clock tree -240.9   -8.2       +3.8                        24,204             20.2%
G55    2026-12-24 niu_top      global     -272.8   -70.7      -30.7    18,217             24,204             20.2%
R11    2026-12-24 niu_top      route      stopped
K46    2026-12-24 niu_top      clock tree -120.3   -1.3       -3.6                        23,931             20.1%
G56    2026-12-24 niu_top      global     -227.0   -40.6      -24.1    7,157              23,931             20.1%
R12    2026-12-24 niu_top      route      -137.9   -9.7       -1.3               1,311    24,693             20.4%
D10    2026-12-25 niu_top      final      -21.7    -0.3       +6.9               1,311    24,693  3,923      20.4%
X12    2026-12-24 niu_engine   slew ECO   stopped
X13    2026-12-24 niu_lane     slew ECO   stopped
X14    2026-12-24 niu_engine   slew ECO   stopped
X15    2026-12-24 niu_engine   slew ECO   stopped
X16    2026-12-24 niu_lane     slew ECO   stopped
X17    2026-12-25 niu_lane     slew ECO   -14.2    -0.5       -20.6              1        48,248             60.0%
X18    2026-12-25 niu_engine   slew ECO   -110.8   -0.8       -19.7              0        27,795             65.7%
K47    2026-12-25 niu_engine   clock tree -35.5    -0.1       +7.0                        26,673             64.2%
G57    2026-12-25 niu_engine   global     -108.5   -27.3      -30.4                       26,673             64.2%
R13    2026-12-25 niu_engine   route      stopped
K48    2026-12-25 niu_engine   clock tree -40.7    -0.1       +6.8                        26,706             64.2%
K49    2026-12-25 niu_engine   clock tree -35.9    -0.1       +4.7                        26,779             64.4%
G58    2026-12-25 niu_engine   global     -134.0   -21.5      -14.7                       26,779             64.4%
R14    2026-12-25 niu_engine   route      stopped
K50    2026-12-25 niu_lane     clock tree -2.6     -0.0       +3.0                        46,761             59.0%
G59    2026-12-25 niu_lane     global     -149.7   -62.7      -80.0                       46,761             59.0%
R15    2026-12-25 niu_lane     route      stopped
K51    2026-12-25 niu_engine   clock tree -35.9    -0.1       +4.7                        26,779             64.4%
G60    2026-12-25 niu_engine   global     -134.7   -21.9      -17.3                       26,779             64.4%
R16    2026-12-25 niu_engine   route      -47.8    -0.6       -7.5               8        27,219             65.0%
X19    2026-12-25 niu_engine   timing ECO +0.3     0.0        +0.6               8        27,219             65.0%
D11    2026-12-25 niu_engine   final      -12.9    -0.0       +22.5              8        27,219  3,687      65.0%
K52    2026-12-25 niu_lane     clock tree -2.7     -0.0       +3.0                        46,745             58.9%
G61    2026-12-25 niu_lane     global     -102.1   -14.0      -25.1                       46,745             58.9%
R17    2026-12-25 niu_lane     route      stopped
R18    2026-12-25 niu_lane     route      +0.1     0.0        -5.6               1        47,431             59.5%
X20    2026-12-25 niu_lane     timing ECO +0.4     0.0        +0.1               1        47,431             59.5%
D12    2026-12-25 niu_lane     final      +0.4     0.0        +12.2              1        47,431  6,187      59.5%
R19    2026-12-25 niu_lane     route      stopped
T36    2026-12-25 niu_top      placement  +0.5     0.0        20.1                        19,852             17.8%
E12    2026-12-25 niu_engine   placement  +1.1     0.0        18.3                        21,802             57.2%
K53    2026-12-25 niu_engine   clock tree -39.8    -0.1       +3.0                        26,854             64.5%
G62    2026-12-25 niu_engine   global     -168.9   -38.7      -7.1     0                  26,854             64.5%
R20    2026-12-25 niu_engine   repair     -37.6    -0.0       +10.0                       27,186             65.0%
R20    2026-12-25 niu_engine   route      stopped
L10    2026-12-25 niu_lane     placement  +2.1     0.0        18.6                        43,143             55.6%
K54    2026-12-25 niu_lane     clock tree stopped
L11    2026-12-25 niu_lane     placement  +0.0     0.0        18.5                        44,198             56.0%
K55    2026-12-25 niu_lane     clock tree -0.1     -0.0       +7.6                        47,092             58.8%
E13    2026-12-25 niu_engine   placement  -34.1    -0.1       18.6                        21,917             57.2%
K56    2026-12-25 niu_engine   clock tree -11.3    -0.0       +7.8                        25,617             62.8%
T37    2026-12-25 niu_top      placement  +5.6     0.0        20.3                        19,935             17.9%
T38    2026-12-25 niu_top      placement  +2.9     0.0        19.9                        19,994             18.1%
T39    2026-12-25 niu_top      placement  -4.7     -0.0       19.8                        20,657             19.0%
T40    2026-12-25 niu_top      placement  +2.9     0.0        19.9                        19,994             18.1%
G65    2026-12-25 niu_top      global                                  6,077              19,994             18.1%
G66    2026-12-25 niu_top      global                                  0                  19,994             18.1%
G63    2026-12-25 niu_lane     global     -226.0   -24.1      -63.2    0                  47,092             58.8%
R21    2026-12-25 niu_lane     repair     -22.1    -0.3       -4.3                        48,147             59.6%
G64    2026-12-25 niu_engine   global     -53.9    -3.6       -4.9     0                  25,617             62.8%
R22    2026-12-25 niu_engine   repair     -19.7    -0.1       -7.7                        25,985             63.3%
K57    2026-12-25 niu_lane     clock tree -3.0     -0.0       +2.6                        46,543
K58    2026-12-25 niu_engine   clock tree +1.8     0.0        +7.8                        25,366
K59    2026-12-25 niu_lane     clock tree +1.2     0.0        +8.2                        47,056             58.8%
K60    2026-12-25 niu_engine   clock tree -11.3    -0.0       +7.8                        25,617             62.8%
R21    2026-12-25 niu_lane     route      -52.4    -6.5       -1.3               1        48,147             59.6%
X21    2026-12-25 niu_lane     timing ECO +0.1     0.0        +2.2               1        48,147             59.6%
D13    2026-12-25 niu_lane     final      +0.1     0.0        +19.7              1        48,147  6,253      59.6%
R22    2026-12-25 niu_engine   route      -38.3    -0.9       -9.6               0        25,985             63.3%
X22    2026-12-25 niu_engine   timing ECO +0.8     0.0        -4.4               0        25,985             63.3%
D14    2026-12-25 niu_engine   final      +0.8     0.0        +24.5              0        25,985  3,592      63.3%
T41    2026-12-25 niu_top      placement  +7.7     0.0        20.1                        19,991             18.1%
K61    2026-12-25 niu_top      clock tree -216.2   -34.4      +3.0                        23,569             20.3%
G67    2026-12-25 niu_top      global     stopped
B1     2026-12-25 niu_lane     B0 round   -33.1    -0.3       -30.1              4        47,491
B2     2026-12-25 niu_engine   B0 round   stopped
SB1    2026-12-25 niu_lane     sign-off   stopped
K62    2026-12-25 niu_top      clock tree stopped
K63    2026-12-25 niu_top      clock tree stopped
K64    2026-12-25 niu_top      clock tree -49.9    -2.4       +3.0                        22,561             19.9%
G68    2026-12-25 niu_top      global     -123.6   -2.6       -17.4    0                  22,561             19.9%
G69    2026-12-25 niu_top      global                                  6,000              22,561             19.9%
R23    2026-12-25 niu_top      route      stopped
G71    2026-12-25 niu_engine   global     -53.9    -3.6       -4.9     0                  25,617             62.8%
R24    2026-12-25 niu_engine   repair     -19.7    -0.1       +10.1                       26,035             63.4%
R24    2026-12-25 niu_engine   route      -36.0    -0.7       +1.2               0        26,035             63.4%
X23    2026-12-25 niu_engine   timing ECO +1.8     0.0        +1.2               0        26,035             63.4%
D15    2026-12-25 niu_engine   final      +1.8     0.0        +24.6              0        26,035  3,596      63.4%
G72    2026-12-25 niu_lane     global     -323.0   -45.9      -28.7                       47,056             58.8%
R25    2026-12-25 niu_lane     repair     stopped
B3     2026-12-25 niu_engine   B0 round   +20.0    0.0        +1.2               0        26,035             63.4%
R26    2026-12-25 niu_lane     repair     -0.4     -0.0       +10.0                       47,988             59.5%
R26    2026-12-25 niu_lane     route      -54.1    -3.3       +0.6               0        47,988             59.5%
X24    2026-12-25 niu_lane     timing ECO +0.1     0.0        +0.6               0        47,988             59.5%
D16    2026-12-25 niu_lane     final      +0.1     0.0        +28.3              0        47,988  6,243      59.5%
B4     2026-12-25 niu_lane     B0 round   +20.1    0.0        +0.6               0        47,988             59.5%
T42    2026-12-25 niu_top      placement  +7.7     0.0        20.1                        19,990             18.1%
K65    2026-12-25 niu_top      clock tree -28.1    -0.2       +3.6                        22,556             19.9%
G70    2026-12-25 niu_top      global     -146.2   -1.2       -17.8    0                  22,556             19.9%
R27    2026-12-25 niu_top      repair     -36.5    -1.0       +10.0                       23,886             20.3%
R27    2026-12-25 niu_top      route      -85.1    -7.2       -14.9              43       23,886             20.3%
X25    2026-12-25 niu_top      timing ECO                                        43       23,886             20.3%
D17    2026-12-25 niu_top      final      -0.3     -0.0       -19.7              43       23,886  3,842      20.3%
K66    2026-12-25 niu_top      clock tree -28.6    -0.2       +3.1                        22,554             19.9%
G73    2026-12-25 niu_top      global     -89.2    -0.8       -17.1                       22,554             19.9%
R28    2026-12-25 niu_top      repair     -24.1    -0.7       +10.0                       23,872             20.3%
R29    2026-12-25 niu_top      route      stopped
T43    2026-12-25 niu_top      placement  +2.9     0.0        20.0                        20,014             18.1%
K67    2026-12-25 niu_top      clock tree -53.5    -0.6       +3.8                        22,537             19.9%
G74    2026-12-25 niu_top      global     -59.9    -1.3       -23.3    0                  22,537             19.9%
R30    2026-12-25 niu_top      repair     stopped
R31    2026-12-25 niu_top      repair     -167.8   -68.3      -3.4                        23,579             20.4%
R32    2026-12-25 niu_lane     route      stopped
G75    2026-12-25 niu_lane     global     -305.6   -29.8      -63.5    5                  47,056             58.8%
G76    2026-12-25 niu_engine   global     -53.8    -3.5       -1.2     0                  25,617             62.8%
K68    2026-12-25 niu_top      clock tree -13.8    -0.1       +4.1                        22,304             19.8%
G77    2026-12-25 niu_top      global     -63.7    -0.9       +0.3     0                  22,304             19.8%
R33    2026-12-25 niu_lane     repair     -2.0     -0.0       +10.0                       48,265             59.7%
R34    2026-12-25 niu_engine   repair     -23.3    -0.2       +10.1                       25,862             63.2%
R34    2026-12-25 niu_engine   route      stopped
R35    2026-12-25 niu_top      repair     stopped
T44    2026-12-25 niu_top      placement  +2.9     0.0        20.0                        20,012             18.1%
K69    2026-12-25 niu_top      clock tree -13.8    -0.1       +4.1                        22,301             19.8%
G78    2026-12-25 niu_top      global     -65.7    -2.9       -3.0     0                  22,301             19.8%
R36    2026-12-25 niu_top      repair     -48.7    -0.1       +10.0                       22,839             19.9%
R36    2026-12-25 niu_top      route      stopped
G79    2026-12-25 niu_top      global     -35.9    -0.3       -18.9    0                  22,301             19.8%
K70    2026-12-25 niu_top      clock tree -13.8    -0.1       +4.1                        22,301             19.8%
G80    2026-12-25 niu_top      global     -35.9    -0.3       -18.9    0                  22,301             19.8%
R37    2026-12-25 niu_top      repair     +0.5     0.0        +10.0                       22,570             19.8%
G81    2026-12-25 niu_engine   global     -53.8    -3.5       -1.2     0                  25,617             62.8%
R38    2026-12-25 niu_engine   repair     -23.3    -0.2       +10.1                       25,862             63.2%
R33    2026-12-25 niu_lane     route      -59.9    -8.6       +1.5               0        48,265             59.7%
X26    2026-12-25 niu_lane     timing ECO +0.1     0.0        +1.5               0        48,265             59.7%
D18    2026-12-25 niu_lane     final      +0.1     0.0        +20.0              0        48,265  6,264      59.7%
R38    2026-12-25 niu_engine   route      -12.7    -0.1       +1.5               0        25,862             63.2%
X27    2026-12-25 niu_engine   timing ECO +1.5     0.0        +1.5               0        25,862             63.2%
D19    2026-12-25 niu_engine   final      +1.5     0.0        +24.5              0        25,862  3,583      63.2%
R37    2026-12-25 niu_top      route      -46.9    -0.3       -14.4              0        22,570             19.8%
X28    2026-12-25 niu_top      timing ECO +1.1     0.0        -14.4              0        22,570             19.8%
D20    2026-12-25 niu_top      final      -30.5    -0.0       -15.8              0        22,570  3,744      19.8%
B5     2026-12-25 niu_engine   B0 round   +20.5    0.0        +1.5               0        25,862             63.2%
B6     2026-12-25 niu_lane     B0 round   +20.1    0.0        +1.1               0        48,265             59.7%
R39    2026-12-25 niu_top      repair     -50.0    -0.1       -1.1                        25,583             20.9%
R39    2026-12-25 niu_top      route      stopped
R40    2026-12-25 niu_top      repair     +0.8     0.0        +10.0                       22,748             20.0%
R40    2026-12-25 niu_top      route      stopped
X29    2026-12-25 niu_lane     reroute                                           0        48,265             59.7%
D22    2026-12-25 niu_lane     final      -1.4     -0.0       +20.0              0        48,265  6,264      59.7%
B7     2026-12-25 niu_lane     B0 round   +20.1    0.0        +1.1               0        48,265             59.7%
T46    2026-12-25 niu_top      placement  +13.1    0.0        19.8                        19,951             18.0%
K72    2026-12-25 niu_top      clock tree -18.4    -0.1       +3.0                        22,247             19.7%
G83    2026-12-25 niu_top      global     -43.1    -0.4       -13.9    0                  22,247             19.7%
R41    2026-12-25 niu_top      repair     +0.1     0.0        +10.0                       22,744             20.0%
R41    2026-12-25 niu_top      route      -22.0    -0.1       -12.5              0        22,744             20.0%
X30    2026-12-25 niu_top      timing ECO +0.9     0.0        -12.5              0        22,744             20.0%
D21    2026-12-25 niu_top      final      +1.0     0.0        -10.3              0        22,744  3,769      20.0%
X31    2026-12-26 niu_lane     reroute                                           0        48,265             59.7%
D23    2026-12-26 niu_lane     final      +0.2     0.0        +20.8              0        48,265  6,264      59.7%
B8     2026-12-26 niu_lane     B0 round   +20.1    0.0        +1.1               0        48,265             59.7%
====== ========== ============ ========== ======== ========== ======== ========= ======== ======= ========== ===========

DRC is the detailed router's count of violations left, given for the
routes whose count was recorded; R10's and R12's timing figures are those
of their repair on the global route, before detailed routing. Utilization is
cells and taps over the core less its macros. Cell counts
leave out taps and fill. Runs L5, E6 and T3 place the timing-closed RTL
at the partition height of 198.18 um, and T3's slack covers the top's own
paths only. Runs L6 and E7 place the RTL that reinjects at full rate. K5
clocks E6, K6 and K7 clock E7 and L6. K8 clocks E7 again with its AXI
pins spread by a script whose pin size pushed 250 of them past the north
end of the die, so its slack is not a finding and its global route stopped
(GRT-0209). E8 places E7's netlist with the AXI pins spread correctly over the east
edge, K9 clocks it, and G2 is its global route, whose detailed route
stopped (DRT-0206). R2 routes K7 again with the routing grid shifted, and its detailed route
stopped at once (DRT-0218). G1 is the first global route of K6 and R1
the lane's route of K7 (``clock_tree.rst``, ``routing.rst``). L7 and E9
place the same netlists with every memory on the routing tracks. K10 and
K12 clock L7 before the memories had clock buffers of their own, K13 clocks
E9 with the tree of K9, and G3 is its route, whose detailed route was
stopped unfinished once K14 had replaced that tree. K14 and K15 clock E9
and L7 with the memories on their own buffers, and G4 and R3 are their
routes, whose detailed routes were stopped for the edge pins' width
(``routing.rst``). E10 and L8 place both partitions with edge pins at
their layer's width, K16 and K17 clock them, and G5 and R4 are their
routes. D1 is the engine routed without violations from G5, filled,
extracted and streamed to GDS, and D2 the lane routed from R4 with two
violations left (``routing.rst``). T4 places the top on the views of D1
and D2, and K20 clocks it after the stopped trees K18 and K19
(``clock_tree.rst``); its global route G6 was stopped unconverged after
110 minutes, and G7 is the same route with two congestion iterations.
T5, K21 and G8 are a trial of the top on a die widened to 12 um side
channels, with a strip width set outside the committed flow, and T6 a
trial of placement regions for the top's units that stopped in global
placement (``routing.rst``). L9, K22 and R5 (lane) and E11, K23 and G9 (engine) rebuild both
partitions with M5 straps every 1.08 um over the memories, and D3 and D4
are their detailed routes, filled, extracted and streamed to GDS
(``routing.rst``). T7 to T16 are trials of the top's
placement on views taken from L9 and E11 (``ABSTRACT_FROM=3_place``), and
G10 to G18 their global routes with three congestion iterations and no
clock tree (``routing.rst``, Top placement against the strips). T7 stopped
in legalization (DPL-0036), and T12 in global placement (GPL-0305).
T19 to T22 place the top on
the views of the routed partitions D3 and D4, and G22 to G26 are their
global routes with three congestion iterations (G26 routes T22 again without a tree); T23 places the committed
flow on the views of D5 and D6, K25 clocks it with a padding change that
was reverted (``clock_tree.rst``), and G27 is its global route; K26 clocks T23 with the register tree on a
root of its own, and G28 is its global route; K27 pads each leaf of the
register tree, as committed, and G29 is its global route; K28 and K29
are reverted trials of later clocks for the port registers; K24 clocks T22, and its
route stage was stopped before detailed routing (Partition routing,
Transmit buffer logic found by connectivity). K24's hold repair added
9,081 buffers.
X3 to X6 are timing ECOs by threshold swaps on D3 (lane) and D4
(engine); the databases of X3 and X4 lost the wires of the swapped cells'
nets and were replaced by X5 and X6, and D5 and D6 are their final
stages (Partition routing, Timing ECO by threshold swaps). X1's figures
are those of the timing ECO's repair on the lane's routed parasitics,
before its detailed route failed, so no database holds them. K30 clocks
T23 with the input ports' registers leading, G30 is its global route, and
K31 was a stopped trial of shorter clock wires (``clock_tree.rst``). T24
to T30 are the placements of the transmit path in the channels, and G31
to G37 their global routes without a tree (Partition routing, Transmit
path in the channels). T31 places the OR chain of merge stages as first
committed, K32 clocks it with the hold registers at the common target,
and G38 is its global route. T32 (the buffer on every third row) and T33
(scan chains that start and end at the north end of their columns) are
trials without a tree, routed in G40 and G41, and G42 routes T33 again
with twenty congestion iterations. T34 places the committed flow, K33
clocks it and G39 is its global route. The machine that ran T31 to G42
was shut down with its build folder, so only the figures in the table
were kept; the blank cells were not recorded. D7 (lane) and D8 (engine)
rebuild both partitions from a clean build folder with the committed
flow, through the timing ECOs X9 and X10, and come within 2.1 ps of D5
and D6, not bit for bit. T35, K34 and G43 rebuild the top on their
views with the committed flow (Partition routing, Top rebuilt on the
rebuilt partitions). K35 and K36 are trials of the tree with the
placement's buffers kept, G44 the global route of K36, R6 the committed
route stage's repair on G43, stopped, and R7 the same repair without
buffer removal, whose figures are those of its repair before the
incremental global route. K37 clocks T35 again with the route stage's
change committed and repeats K34 exactly, while its global route G45
differs from G43 by 372 in overflow and 25.5 ps in slack, so the global
router does not repeat exactly at four threads. R8 is the committed
route stage's repair on G45, given like R7 before its incremental global
route; its detailed route had not ended when this was written. R9 is
the committed route stage on G45 at eight threads, stopped in its
incremental global route after 55 minutes. G48 routes K34's tree before
its repair and G49 the placement T35, without timing figures since T35
has no tree. K38 to K43 are trials of the tree's repair on T35 and G46
to G53 their global routes (Partition routing, Where the tree stage's
overflow comes from). K44, G54 and R10 run the committed flow with K43's
settings at eight threads. X11 is a trial of a slew ECO on D8, outside
the committed flow, stopped by a crash of the detailed router (Partition
routing, Slew ECO on the engine). D9 is the top's timing ECO and final
stage on R10, with fill and GDS (Partition routing, The top routed). K45
clocks T35 with the register tree built by region and G55 is its global
route (Partition routing, Register tree by region). R11 is the route
stage on G55, stopped in its first detailed pass, and K46 and G56 feed
each clock gate from the region of its registers (same section). R12
routes G56 at eight threads and D10 is its timing ECO and final stage
(Partition routing, The top routed on the regional tree). X12 to X16
are rounds of the slew ECO stage on the partitions' timing ECO databases
X10 and X9, none of which reached a routed database, and X17 and X18
run the stage to its end at seven threads (Partition routing, Slew ECO
stage on the partitions). K47, G57 and R13 rebuild the engine with the
committed flow from an empty build folder, and R13 was stopped in its
detailed route's 16th pass with 5 violations left. K48 clocks the engine
with the far registers of gated trees moved or given buffers of their
own, and K49 sizes up its slow leaves too; G58 and R14 route K49, and
R14 was stopped in its detailed route when K51 replaced it. K50 is the
lane's tree with the tree roots read wrongly, and G59 and R15 its route,
stopped after its repair read -248.4 ps. K51 and G60 repeat K49 and G58
with the roots read right, R16 routes them, and X19 and D11 are their
timing ECO and final stage. K52 and G61 are the lane's tree and global
route with the roots read right, and R17 their route stage, stopped after
its repair read -208.9 ps. R18 is the same route stage with the second
repair, and X20 and D12 its timing ECO and final stage. R19 runs the route
stage without the slew margin on a repeat of K52 and G61 in a folder of
its own, which gave the same figures; it was stopped in its 12th detailed
pass with 2 violations once D12 was signed off (Partition routing, Slew
and clock slew in the partitions' own stages). T36 places the top on the
views of D12 and D11 for the count of nets across its strips. E12, K53,
G62 and R20 (engine) and L10 and K54 (lane) try the fanout bound and the
hold repair after the second repair on the RTL of D11 and D12, and were
stopped to free their cores (Partition routing, Fanout bound and hold
after the second repair). L11 and K55 (lane) and E13 and K56 (engine)
rebuild the partitions from the RTL with the refill chain, and G63, R21,
G64 and R22 route them, the engine at two threads; T37 to T40 place the
top on their trees' views, and G65 and G66 route T40 globally without a
clock tree (Bus plan). K57 and K58 are the partition trees with the new
clock gate feeds on copies of L9 and E11, and K59 and K60 the same stage on
L11 and E13 (Clock tree, Partition trees within their share). X21 and D13
(lane) and X22 and D14 (engine) are the timing ECO and final stages of R21
and R22, and K61 clocks the top on T41, a placement that repeats T40's
settings on the views of K59 and K60, with its global route G67 (Bus
plan). B1 and B2 are the first B0 rounds on copies of D12 and D11, and
SB1 the lane's B0 sign-off, stopped before its report (B0 revision). K62 to
K64 build the top's designed trunk on T41, G68 routes K64 globally with no
overflow and G69 repeats it with three congestion iterations for diagnosis
(Clock tree, The top's designed trunk; Bus plan); R23, the route of G68, was
stopped in its second pass. G71, R24, X23 and D15 route and finish the
engine with hold repaired on the final global route, and G72 and R25 the
lane, whose route stage stopped on GRT-0228 (Partition routing, Hold
repaired on the final global route). B3 and B4 are the B0 rounds of
threshold swaps on D15 and D16 (B0 revision, Threshold swaps only). R26,
X24 and D16 route and finish the lane. T42 to D17 are the top's first
route on the new bus plan, on the partitions' tree views, R29 a detailed
route started again on R27's database, K66 to R28 a trial of one more
leading branch, and T43 to R31 the top on the routed partitions' views
(Bus plan, The top's first route on the new bus plan). R32 routes the
lane again with every buffer kept in the route stage's setup repair. It was
stopped before its detailed route ended, and its results were not kept.
G75, R33, X26 and D18 route the lane again with the constraints read after
the parasitics, and G76 and R34 the engine, whose route stage failed after
writing its database when its script was changed in place during the run;
G81, R38, X27 and D19 repeat it (Partition routing, Constraints read after
the parasitics). K68 to R35 (stopped) clock and route the top on T43 with
the gate feeds moved (Clock tree, Gate feeds after the tree), T44 to D20
are the top's first clean route on D16's and D15's views, G79 its
resistance-aware global route tried alone, and R39 a route stage with a
25 ps hold margin (Bus plan, The top's first clean route). B5, B6 and B7
are the B0 rounds on D19, D18 and D22. T45 to R40 (stopped) and T46 to
D21 take the top on the views of D18 and D19, and X29 and D22 are the
lane's clock reroute ECO and its final stage (Partition routing, Clock
reroute ECO). The sign-off
runs SO1 to SO6 are in ``signoff.rst``. The records of the runs that decided something are in
``synthesis.rst``, ``outline.rst``, ``engine_placement.rst``,
``lane_placement.rst``, ``top_placement.rst``, ``bus_plan.rst``, ``b0.rst`` and ``closure.rst``, and
pictures of every level's floorplan and placement in ``images/``.
