# =============================================================================
# picabo_acq.feed.toml
# Top feed points, written by scripts/feed_points.py
# =============================================================================
# Each TopMetal2 strap is fed at both ends on the die edge (2953.44 x 2358.72 um),
# where the core ring joins it. Write again with
# 'python3 scripts/feed_points.py --write signoff' after a change of the grid.

[power]
sources.VDD = [
    ["TopMetal2", 2.000, 20.580],
    ["TopMetal2", 2.000, 50.820],
    ["TopMetal2", 2.000, 81.060],
    ["TopMetal2", 2.000, 111.300],
    ["TopMetal2", 2.000, 141.540],
    ["TopMetal2", 2.000, 171.780],
    ["TopMetal2", 2.000, 202.020],
    ["TopMetal2", 2.000, 232.260],
    ["TopMetal2", 2.000, 262.500],
    ["TopMetal2", 2.000, 292.740],
    ["TopMetal2", 2.000, 322.980],
    ["TopMetal2", 2.000, 353.220],
    ["TopMetal2", 2.000, 383.460],
    ["TopMetal2", 2.000, 413.700],
    ["TopMetal2", 2.000, 443.940],
    ["TopMetal2", 2.000, 474.180],
    ["TopMetal2", 2.000, 504.420],
    ["TopMetal2", 2.000, 534.660],
    ["TopMetal2", 2.000, 564.900],
    ["TopMetal2", 2.000, 595.140],
    ["TopMetal2", 2.000, 625.380],
    ["TopMetal2", 2.000, 655.620],
    ["TopMetal2", 2.000, 685.860],
    ["TopMetal2", 2.000, 716.100],
    ["TopMetal2", 2.000, 746.340],
    ["TopMetal2", 2.000, 776.580],
    ["TopMetal2", 2.000, 806.820],
    ["TopMetal2", 2.000, 837.060],
    ["TopMetal2", 2.000, 867.300],
    ["TopMetal2", 2.000, 897.540],
    ["TopMetal2", 2.000, 927.780],
    ["TopMetal2", 2.000, 958.020],
    ["TopMetal2", 2.000, 988.260],
    ["TopMetal2", 2.000, 1018.500],
    ["TopMetal2", 2.000, 1048.740],
    ["TopMetal2", 2.000, 1078.980],
    ["TopMetal2", 2.000, 1109.220],
    ["TopMetal2", 2.000, 1139.460],
    ["TopMetal2", 2.000, 1169.700],
    ["TopMetal2", 2.000, 1199.940],
    ["TopMetal2", 2.000, 1230.180],
    ["TopMetal2", 2.000, 1260.420],
    ["TopMetal2", 2.000, 1290.660],
    ["TopMetal2", 2.000, 1320.900],
    ["TopMetal2", 2.000, 1351.140],
    ["TopMetal2", 2.000, 1381.380],
    ["TopMetal2", 2.000, 1411.620],
    ["TopMetal2", 2.000, 1441.860],
    ["TopMetal2", 2.000, 1472.100],
    ["TopMetal2", 2.000, 1502.340],
    ["TopMetal2", 2.000, 1532.580],
    ["TopMetal2", 2.000, 1562.820],
    ["TopMetal2", 2.000, 1593.060],
    ["TopMetal2", 2.000, 1623.300],
    ["TopMetal2", 2.000, 1653.540],
    ["TopMetal2", 2.000, 1683.780],
    ["TopMetal2", 2.000, 1714.020],
    ["TopMetal2", 2.000, 1744.260],
    ["TopMetal2", 2.000, 1774.500],
    ["TopMetal2", 2.000, 1804.740],
    ["TopMetal2", 2.000, 1834.980],
    ["TopMetal2", 2.000, 1865.220],
    ["TopMetal2", 2.000, 1895.460],
    ["TopMetal2", 2.000, 1925.700],
    ["TopMetal2", 2.000, 1955.940],
    ["TopMetal2", 2.000, 1986.180],
    ["TopMetal2", 2.000, 2016.420],
    ["TopMetal2", 2.000, 2046.660],
    ["TopMetal2", 2.000, 2076.900],
    ["TopMetal2", 2.000, 2107.140],
    ["TopMetal2", 2.000, 2137.380],
    ["TopMetal2", 2.000, 2167.620],
    ["TopMetal2", 2.000, 2197.860],
    ["TopMetal2", 2.000, 2228.100],
    ["TopMetal2", 2.000, 2258.340],
    ["TopMetal2", 2.000, 2288.580],
    ["TopMetal2", 2.000, 2318.820],
    ["TopMetal2", 2.000, 2349.060],
    ["TopMetal2", 2951.440, 20.580],
    ["TopMetal2", 2951.440, 50.820],
    ["TopMetal2", 2951.440, 81.060],
    ["TopMetal2", 2951.440, 111.300],
    ["TopMetal2", 2951.440, 141.540],
    ["TopMetal2", 2951.440, 171.780],
    ["TopMetal2", 2951.440, 202.020],
    ["TopMetal2", 2951.440, 232.260],
    ["TopMetal2", 2951.440, 262.500],
    ["TopMetal2", 2951.440, 292.740],
    ["TopMetal2", 2951.440, 322.980],
    ["TopMetal2", 2951.440, 353.220],
    ["TopMetal2", 2951.440, 383.460],
    ["TopMetal2", 2951.440, 413.700],
    ["TopMetal2", 2951.440, 443.940],
    ["TopMetal2", 2951.440, 474.180],
    ["TopMetal2", 2951.440, 504.420],
    ["TopMetal2", 2951.440, 534.660],
    ["TopMetal2", 2951.440, 564.900],
    ["TopMetal2", 2951.440, 595.140],
    ["TopMetal2", 2951.440, 625.380],
    ["TopMetal2", 2951.440, 655.620],
    ["TopMetal2", 2951.440, 685.860],
    ["TopMetal2", 2951.440, 716.100],
    ["TopMetal2", 2951.440, 746.340],
    ["TopMetal2", 2951.440, 776.580],
    ["TopMetal2", 2951.440, 806.820],
    ["TopMetal2", 2951.440, 837.060],
    ["TopMetal2", 2951.440, 867.300],
    ["TopMetal2", 2951.440, 897.540],
    ["TopMetal2", 2951.440, 927.780],
    ["TopMetal2", 2951.440, 958.020],
    ["TopMetal2", 2951.440, 988.260],
    ["TopMetal2", 2951.440, 1018.500],
    ["TopMetal2", 2951.440, 1048.740],
    ["TopMetal2", 2951.440, 1078.980],
    ["TopMetal2", 2951.440, 1109.220],
    ["TopMetal2", 2951.440, 1139.460],
    ["TopMetal2", 2951.440, 1169.700],
    ["TopMetal2", 2951.440, 1199.940],
    ["TopMetal2", 2951.440, 1230.180],
    ["TopMetal2", 2951.440, 1260.420],
    ["TopMetal2", 2951.440, 1290.660],
    ["TopMetal2", 2951.440, 1320.900],
    ["TopMetal2", 2951.440, 1351.140],
    ["TopMetal2", 2951.440, 1381.380],
    ["TopMetal2", 2951.440, 1411.620],
    ["TopMetal2", 2951.440, 1441.860],
    ["TopMetal2", 2951.440, 1472.100],
    ["TopMetal2", 2951.440, 1502.340],
    ["TopMetal2", 2951.440, 1532.580],
    ["TopMetal2", 2951.440, 1562.820],
    ["TopMetal2", 2951.440, 1593.060],
    ["TopMetal2", 2951.440, 1623.300],
    ["TopMetal2", 2951.440, 1653.540],
    ["TopMetal2", 2951.440, 1683.780],
    ["TopMetal2", 2951.440, 1714.020],
    ["TopMetal2", 2951.440, 1744.260],
    ["TopMetal2", 2951.440, 1774.500],
    ["TopMetal2", 2951.440, 1804.740],
    ["TopMetal2", 2951.440, 1834.980],
    ["TopMetal2", 2951.440, 1865.220],
    ["TopMetal2", 2951.440, 1895.460],
    ["TopMetal2", 2951.440, 1925.700],
    ["TopMetal2", 2951.440, 1955.940],
    ["TopMetal2", 2951.440, 1986.180],
    ["TopMetal2", 2951.440, 2016.420],
    ["TopMetal2", 2951.440, 2046.660],
    ["TopMetal2", 2951.440, 2076.900],
    ["TopMetal2", 2951.440, 2107.140],
    ["TopMetal2", 2951.440, 2137.380],
    ["TopMetal2", 2951.440, 2167.620],
    ["TopMetal2", 2951.440, 2197.860],
    ["TopMetal2", 2951.440, 2228.100],
    ["TopMetal2", 2951.440, 2258.340],
    ["TopMetal2", 2951.440, 2288.580],
    ["TopMetal2", 2951.440, 2318.820],
    ["TopMetal2", 2951.440, 2349.060],
]
sources.VSS = [
    ["TopMetal2", 2.000, 5.460],
    ["TopMetal2", 2.000, 35.700],
    ["TopMetal2", 2.000, 65.940],
    ["TopMetal2", 2.000, 96.180],
    ["TopMetal2", 2.000, 126.420],
    ["TopMetal2", 2.000, 156.660],
    ["TopMetal2", 2.000, 186.900],
    ["TopMetal2", 2.000, 217.140],
    ["TopMetal2", 2.000, 247.380],
    ["TopMetal2", 2.000, 277.620],
    ["TopMetal2", 2.000, 307.860],
    ["TopMetal2", 2.000, 338.100],
    ["TopMetal2", 2.000, 368.340],
    ["TopMetal2", 2.000, 398.580],
    ["TopMetal2", 2.000, 428.820],
    ["TopMetal2", 2.000, 459.060],
    ["TopMetal2", 2.000, 489.300],
    ["TopMetal2", 2.000, 519.540],
    ["TopMetal2", 2.000, 549.780],
    ["TopMetal2", 2.000, 580.020],
    ["TopMetal2", 2.000, 610.260],
    ["TopMetal2", 2.000, 640.500],
    ["TopMetal2", 2.000, 670.740],
    ["TopMetal2", 2.000, 700.980],
    ["TopMetal2", 2.000, 731.220],
    ["TopMetal2", 2.000, 761.460],
    ["TopMetal2", 2.000, 791.700],
    ["TopMetal2", 2.000, 821.940],
    ["TopMetal2", 2.000, 852.180],
    ["TopMetal2", 2.000, 882.420],
    ["TopMetal2", 2.000, 912.660],
    ["TopMetal2", 2.000, 942.900],
    ["TopMetal2", 2.000, 973.140],
    ["TopMetal2", 2.000, 1003.380],
    ["TopMetal2", 2.000, 1033.620],
    ["TopMetal2", 2.000, 1063.860],
    ["TopMetal2", 2.000, 1094.100],
    ["TopMetal2", 2.000, 1124.340],
    ["TopMetal2", 2.000, 1154.580],
    ["TopMetal2", 2.000, 1184.820],
    ["TopMetal2", 2.000, 1215.060],
    ["TopMetal2", 2.000, 1245.300],
    ["TopMetal2", 2.000, 1275.540],
    ["TopMetal2", 2.000, 1305.780],
    ["TopMetal2", 2.000, 1336.020],
    ["TopMetal2", 2.000, 1366.260],
    ["TopMetal2", 2.000, 1396.500],
    ["TopMetal2", 2.000, 1426.740],
    ["TopMetal2", 2.000, 1456.980],
    ["TopMetal2", 2.000, 1487.220],
    ["TopMetal2", 2.000, 1517.460],
    ["TopMetal2", 2.000, 1547.700],
    ["TopMetal2", 2.000, 1577.940],
    ["TopMetal2", 2.000, 1608.180],
    ["TopMetal2", 2.000, 1638.420],
    ["TopMetal2", 2.000, 1668.660],
    ["TopMetal2", 2.000, 1698.900],
    ["TopMetal2", 2.000, 1729.140],
    ["TopMetal2", 2.000, 1759.380],
    ["TopMetal2", 2.000, 1789.620],
    ["TopMetal2", 2.000, 1819.860],
    ["TopMetal2", 2.000, 1850.100],
    ["TopMetal2", 2.000, 1880.340],
    ["TopMetal2", 2.000, 1910.580],
    ["TopMetal2", 2.000, 1940.820],
    ["TopMetal2", 2.000, 1971.060],
    ["TopMetal2", 2.000, 2001.300],
    ["TopMetal2", 2.000, 2031.540],
    ["TopMetal2", 2.000, 2061.780],
    ["TopMetal2", 2.000, 2092.020],
    ["TopMetal2", 2.000, 2122.260],
    ["TopMetal2", 2.000, 2152.500],
    ["TopMetal2", 2.000, 2182.740],
    ["TopMetal2", 2.000, 2212.980],
    ["TopMetal2", 2.000, 2243.220],
    ["TopMetal2", 2.000, 2273.460],
    ["TopMetal2", 2.000, 2303.700],
    ["TopMetal2", 2.000, 2333.940],
    ["TopMetal2", 2951.440, 5.460],
    ["TopMetal2", 2951.440, 35.700],
    ["TopMetal2", 2951.440, 65.940],
    ["TopMetal2", 2951.440, 96.180],
    ["TopMetal2", 2951.440, 126.420],
    ["TopMetal2", 2951.440, 156.660],
    ["TopMetal2", 2951.440, 186.900],
    ["TopMetal2", 2951.440, 217.140],
    ["TopMetal2", 2951.440, 247.380],
    ["TopMetal2", 2951.440, 277.620],
    ["TopMetal2", 2951.440, 307.860],
    ["TopMetal2", 2951.440, 338.100],
    ["TopMetal2", 2951.440, 368.340],
    ["TopMetal2", 2951.440, 398.580],
    ["TopMetal2", 2951.440, 428.820],
    ["TopMetal2", 2951.440, 459.060],
    ["TopMetal2", 2951.440, 489.300],
    ["TopMetal2", 2951.440, 519.540],
    ["TopMetal2", 2951.440, 549.780],
    ["TopMetal2", 2951.440, 580.020],
    ["TopMetal2", 2951.440, 610.260],
    ["TopMetal2", 2951.440, 640.500],
    ["TopMetal2", 2951.440, 670.740],
    ["TopMetal2", 2951.440, 700.980],
    ["TopMetal2", 2951.440, 731.220],
    ["TopMetal2", 2951.440, 761.460],
    ["TopMetal2", 2951.440, 791.700],
    ["TopMetal2", 2951.440, 821.940],
    ["TopMetal2", 2951.440, 852.180],
    ["TopMetal2", 2951.440, 882.420],
    ["TopMetal2", 2951.440, 912.660],
    ["TopMetal2", 2951.440, 942.900],
    ["TopMetal2", 2951.440, 973.140],
    ["TopMetal2", 2951.440, 1003.380],
    ["TopMetal2", 2951.440, 1033.620],
    ["TopMetal2", 2951.440, 1063.860],
    ["TopMetal2", 2951.440, 1094.100],
    ["TopMetal2", 2951.440, 1124.340],
    ["TopMetal2", 2951.440, 1154.580],
    ["TopMetal2", 2951.440, 1184.820],
    ["TopMetal2", 2951.440, 1215.060],
    ["TopMetal2", 2951.440, 1245.300],
    ["TopMetal2", 2951.440, 1275.540],
    ["TopMetal2", 2951.440, 1305.780],
    ["TopMetal2", 2951.440, 1336.020],
    ["TopMetal2", 2951.440, 1366.260],
    ["TopMetal2", 2951.440, 1396.500],
    ["TopMetal2", 2951.440, 1426.740],
    ["TopMetal2", 2951.440, 1456.980],
    ["TopMetal2", 2951.440, 1487.220],
    ["TopMetal2", 2951.440, 1517.460],
    ["TopMetal2", 2951.440, 1547.700],
    ["TopMetal2", 2951.440, 1577.940],
    ["TopMetal2", 2951.440, 1608.180],
    ["TopMetal2", 2951.440, 1638.420],
    ["TopMetal2", 2951.440, 1668.660],
    ["TopMetal2", 2951.440, 1698.900],
    ["TopMetal2", 2951.440, 1729.140],
    ["TopMetal2", 2951.440, 1759.380],
    ["TopMetal2", 2951.440, 1789.620],
    ["TopMetal2", 2951.440, 1819.860],
    ["TopMetal2", 2951.440, 1850.100],
    ["TopMetal2", 2951.440, 1880.340],
    ["TopMetal2", 2951.440, 1910.580],
    ["TopMetal2", 2951.440, 1940.820],
    ["TopMetal2", 2951.440, 1971.060],
    ["TopMetal2", 2951.440, 2001.300],
    ["TopMetal2", 2951.440, 2031.540],
    ["TopMetal2", 2951.440, 2061.780],
    ["TopMetal2", 2951.440, 2092.020],
    ["TopMetal2", 2951.440, 2122.260],
    ["TopMetal2", 2951.440, 2152.500],
    ["TopMetal2", 2951.440, 2182.740],
    ["TopMetal2", 2951.440, 2212.980],
    ["TopMetal2", 2951.440, 2243.220],
    ["TopMetal2", 2951.440, 2273.460],
    ["TopMetal2", 2951.440, 2303.700],
    ["TopMetal2", 2951.440, 2333.940],
]
