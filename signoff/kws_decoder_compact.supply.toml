# SUPPLY FEEDS OF THE COMPACT DERIVATIVE
# Included by the compact derivative's configurations. The chip's TopMetal2
# rails cross the block east-west, VDD and VSS alternating, a pair every
# 150 um, and feed it only where they cross the block's TopMetal1 straps.
# scripts/power_sources.py writes the points from the routed DEF, and the
# final stage fails while they differ.
[power]
sources.VDD = [
    ["TopMetal1", 28.980, 37.500], ["TopMetal1", 28.980, 187.500], ["TopMetal1", 28.980, 337.500], ["TopMetal1", 28.980, 487.500],
    ["TopMetal1", 28.980, 637.500], ["TopMetal1", 28.980, 787.500], ["TopMetal1", 28.980, 937.500], ["TopMetal1", 28.980, 1087.500],
    ["TopMetal1", 28.980, 1237.500], ["TopMetal1", 104.580, 37.500], ["TopMetal1", 104.580, 187.500], ["TopMetal1", 104.580, 337.500],
    ["TopMetal1", 104.580, 487.500], ["TopMetal1", 104.580, 637.500], ["TopMetal1", 104.580, 787.500], ["TopMetal1", 104.580, 937.500],
    ["TopMetal1", 104.580, 1087.500], ["TopMetal1", 104.580, 1237.500], ["TopMetal1", 180.180, 37.500], ["TopMetal1", 180.180, 187.500],
    ["TopMetal1", 180.180, 337.500], ["TopMetal1", 180.180, 487.500], ["TopMetal1", 180.180, 637.500], ["TopMetal1", 180.180, 787.500],
    ["TopMetal1", 180.180, 937.500], ["TopMetal1", 180.180, 1087.500], ["TopMetal1", 180.180, 1237.500], ["TopMetal1", 255.780, 37.500],
    ["TopMetal1", 255.780, 187.500], ["TopMetal1", 255.780, 337.500], ["TopMetal1", 255.780, 487.500], ["TopMetal1", 255.780, 637.500],
    ["TopMetal1", 255.780, 787.500], ["TopMetal1", 255.780, 937.500], ["TopMetal1", 255.780, 1087.500], ["TopMetal1", 255.780, 1237.500],
    ["TopMetal1", 331.380, 37.500], ["TopMetal1", 331.380, 187.500], ["TopMetal1", 331.380, 337.500], ["TopMetal1", 331.380, 487.500],
    ["TopMetal1", 331.380, 637.500], ["TopMetal1", 331.380, 787.500], ["TopMetal1", 331.380, 937.500], ["TopMetal1", 331.380, 1087.500],
    ["TopMetal1", 331.380, 1237.500], ["TopMetal1", 406.980, 37.500], ["TopMetal1", 406.980, 187.500], ["TopMetal1", 406.980, 337.500],
    ["TopMetal1", 406.980, 487.500], ["TopMetal1", 406.980, 637.500], ["TopMetal1", 406.980, 787.500], ["TopMetal1", 406.980, 937.500],
    ["TopMetal1", 406.980, 1087.500], ["TopMetal1", 406.980, 1237.500], ["TopMetal1", 482.580, 37.500], ["TopMetal1", 482.580, 187.500],
    ["TopMetal1", 482.580, 337.500], ["TopMetal1", 482.580, 487.500], ["TopMetal1", 482.580, 637.500], ["TopMetal1", 482.580, 787.500],
    ["TopMetal1", 482.580, 937.500], ["TopMetal1", 482.580, 1087.500], ["TopMetal1", 482.580, 1237.500], ["TopMetal1", 558.180, 37.500],
    ["TopMetal1", 558.180, 187.500], ["TopMetal1", 558.180, 337.500], ["TopMetal1", 558.180, 487.500], ["TopMetal1", 558.180, 637.500],
    ["TopMetal1", 558.180, 787.500], ["TopMetal1", 558.180, 937.500], ["TopMetal1", 558.180, 1087.500], ["TopMetal1", 558.180, 1237.500],
    ["TopMetal1", 633.780, 37.500], ["TopMetal1", 633.780, 187.500], ["TopMetal1", 633.780, 337.500], ["TopMetal1", 633.780, 487.500],
    ["TopMetal1", 633.780, 637.500], ["TopMetal1", 633.780, 787.500], ["TopMetal1", 633.780, 937.500], ["TopMetal1", 633.780, 1087.500],
    ["TopMetal1", 633.780, 1237.500], ["TopMetal1", 709.380, 37.500], ["TopMetal1", 709.380, 187.500], ["TopMetal1", 709.380, 337.500],
    ["TopMetal1", 709.380, 487.500], ["TopMetal1", 709.380, 637.500], ["TopMetal1", 709.380, 787.500], ["TopMetal1", 709.380, 937.500],
    ["TopMetal1", 709.380, 1087.500], ["TopMetal1", 709.380, 1237.500], ["TopMetal1", 784.980, 37.500], ["TopMetal1", 784.980, 187.500],
    ["TopMetal1", 784.980, 337.500], ["TopMetal1", 784.980, 487.500], ["TopMetal1", 784.980, 637.500], ["TopMetal1", 784.980, 787.500],
    ["TopMetal1", 784.980, 937.500], ["TopMetal1", 784.980, 1087.500], ["TopMetal1", 784.980, 1237.500], ["TopMetal1", 860.580, 37.500],
    ["TopMetal1", 860.580, 187.500], ["TopMetal1", 860.580, 337.500], ["TopMetal1", 860.580, 487.500], ["TopMetal1", 860.580, 637.500],
    ["TopMetal1", 860.580, 787.500], ["TopMetal1", 860.580, 937.500], ["TopMetal1", 860.580, 1087.500], ["TopMetal1", 860.580, 1237.500],
    ["TopMetal1", 936.180, 37.500], ["TopMetal1", 936.180, 187.500], ["TopMetal1", 936.180, 337.500], ["TopMetal1", 936.180, 487.500],
    ["TopMetal1", 936.180, 637.500], ["TopMetal1", 936.180, 787.500], ["TopMetal1", 936.180, 937.500], ["TopMetal1", 936.180, 1087.500],
    ["TopMetal1", 936.180, 1237.500], ["TopMetal1", 1011.780, 37.500], ["TopMetal1", 1011.780, 187.500], ["TopMetal1", 1011.780, 337.500],
    ["TopMetal1", 1011.780, 487.500], ["TopMetal1", 1011.780, 637.500], ["TopMetal1", 1011.780, 787.500], ["TopMetal1", 1011.780, 937.500],
    ["TopMetal1", 1011.780, 1087.500], ["TopMetal1", 1011.780, 1237.500], ["TopMetal1", 1087.380, 37.500], ["TopMetal1", 1087.380, 187.500],
    ["TopMetal1", 1087.380, 337.500], ["TopMetal1", 1087.380, 487.500], ["TopMetal1", 1087.380, 637.500], ["TopMetal1", 1087.380, 787.500],
    ["TopMetal1", 1087.380, 937.500], ["TopMetal1", 1087.380, 1087.500], ["TopMetal1", 1087.380, 1237.500], ["TopMetal1", 1162.980, 37.500],
    ["TopMetal1", 1162.980, 187.500], ["TopMetal1", 1162.980, 337.500], ["TopMetal1", 1162.980, 487.500], ["TopMetal1", 1162.980, 637.500],
    ["TopMetal1", 1162.980, 787.500], ["TopMetal1", 1162.980, 937.500], ["TopMetal1", 1162.980, 1087.500], ["TopMetal1", 1162.980, 1237.500],
    ["TopMetal1", 1238.580, 37.500], ["TopMetal1", 1238.580, 187.500], ["TopMetal1", 1238.580, 337.500], ["TopMetal1", 1238.580, 487.500],
    ["TopMetal1", 1238.580, 637.500], ["TopMetal1", 1238.580, 787.500], ["TopMetal1", 1238.580, 937.500], ["TopMetal1", 1238.580, 1087.500],
    ["TopMetal1", 1238.580, 1237.500], ["TopMetal1", 1314.180, 37.500], ["TopMetal1", 1314.180, 187.500], ["TopMetal1", 1314.180, 337.500],
    ["TopMetal1", 1314.180, 487.500], ["TopMetal1", 1314.180, 637.500], ["TopMetal1", 1314.180, 787.500], ["TopMetal1", 1314.180, 937.500],
    ["TopMetal1", 1314.180, 1087.500], ["TopMetal1", 1314.180, 1237.500], ["TopMetal1", 1389.780, 37.500], ["TopMetal1", 1389.780, 187.500],
    ["TopMetal1", 1389.780, 337.500], ["TopMetal1", 1389.780, 487.500], ["TopMetal1", 1389.780, 637.500], ["TopMetal1", 1389.780, 787.500],
    ["TopMetal1", 1389.780, 937.500], ["TopMetal1", 1389.780, 1087.500], ["TopMetal1", 1389.780, 1237.500], ["TopMetal1", 1465.380, 37.500],
    ["TopMetal1", 1465.380, 187.500], ["TopMetal1", 1465.380, 337.500], ["TopMetal1", 1465.380, 487.500], ["TopMetal1", 1465.380, 637.500],
    ["TopMetal1", 1465.380, 787.500], ["TopMetal1", 1465.380, 937.500], ["TopMetal1", 1465.380, 1087.500], ["TopMetal1", 1465.380, 1237.500],
    ["TopMetal1", 1540.980, 37.500], ["TopMetal1", 1540.980, 187.500], ["TopMetal1", 1540.980, 337.500], ["TopMetal1", 1540.980, 487.500],
    ["TopMetal1", 1540.980, 637.500], ["TopMetal1", 1540.980, 787.500], ["TopMetal1", 1540.980, 937.500], ["TopMetal1", 1540.980, 1087.500],
    ["TopMetal1", 1540.980, 1237.500], ["TopMetal1", 1616.580, 37.500], ["TopMetal1", 1616.580, 187.500], ["TopMetal1", 1616.580, 337.500],
    ["TopMetal1", 1616.580, 487.500], ["TopMetal1", 1616.580, 637.500], ["TopMetal1", 1616.580, 787.500], ["TopMetal1", 1616.580, 937.500],
    ["TopMetal1", 1616.580, 1087.500], ["TopMetal1", 1616.580, 1237.500], ["TopMetal1", 1692.180, 37.500], ["TopMetal1", 1692.180, 187.500],
    ["TopMetal1", 1692.180, 337.500], ["TopMetal1", 1692.180, 487.500], ["TopMetal1", 1692.180, 637.500], ["TopMetal1", 1692.180, 787.500],
    ["TopMetal1", 1692.180, 937.500], ["TopMetal1", 1692.180, 1087.500], ["TopMetal1", 1692.180, 1237.500], ["TopMetal1", 1767.780, 37.500],
    ["TopMetal1", 1767.780, 187.500], ["TopMetal1", 1767.780, 337.500], ["TopMetal1", 1767.780, 487.500], ["TopMetal1", 1767.780, 637.500],
    ["TopMetal1", 1767.780, 787.500], ["TopMetal1", 1767.780, 937.500], ["TopMetal1", 1767.780, 1087.500], ["TopMetal1", 1767.780, 1237.500],
    ["TopMetal1", 1843.380, 37.500], ["TopMetal1", 1843.380, 187.500], ["TopMetal1", 1843.380, 337.500], ["TopMetal1", 1843.380, 487.500],
    ["TopMetal1", 1843.380, 637.500], ["TopMetal1", 1843.380, 787.500], ["TopMetal1", 1843.380, 937.500], ["TopMetal1", 1843.380, 1087.500],
    ["TopMetal1", 1843.380, 1237.500], ["TopMetal1", 1918.980, 37.500], ["TopMetal1", 1918.980, 187.500], ["TopMetal1", 1918.980, 337.500],
    ["TopMetal1", 1918.980, 487.500], ["TopMetal1", 1918.980, 637.500], ["TopMetal1", 1918.980, 787.500], ["TopMetal1", 1918.980, 937.500],
    ["TopMetal1", 1918.980, 1087.500], ["TopMetal1", 1918.980, 1237.500], ["TopMetal1", 1994.580, 37.500], ["TopMetal1", 1994.580, 187.500],
    ["TopMetal1", 1994.580, 337.500], ["TopMetal1", 1994.580, 487.500], ["TopMetal1", 1994.580, 637.500], ["TopMetal1", 1994.580, 787.500],
    ["TopMetal1", 1994.580, 937.500], ["TopMetal1", 1994.580, 1087.500], ["TopMetal1", 1994.580, 1237.500], ["TopMetal1", 2070.180, 37.500],
    ["TopMetal1", 2070.180, 187.500], ["TopMetal1", 2070.180, 337.500], ["TopMetal1", 2070.180, 487.500], ["TopMetal1", 2070.180, 637.500],
    ["TopMetal1", 2070.180, 787.500], ["TopMetal1", 2070.180, 937.500], ["TopMetal1", 2070.180, 1087.500], ["TopMetal1", 2070.180, 1237.500],
    ["TopMetal1", 2145.780, 37.500], ["TopMetal1", 2145.780, 187.500], ["TopMetal1", 2145.780, 337.500], ["TopMetal1", 2145.780, 487.500],
    ["TopMetal1", 2145.780, 637.500], ["TopMetal1", 2145.780, 787.500], ["TopMetal1", 2145.780, 937.500], ["TopMetal1", 2145.780, 1087.500],
    ["TopMetal1", 2145.780, 1237.500], ["TopMetal1", 2221.380, 37.500], ["TopMetal1", 2221.380, 187.500], ["TopMetal1", 2221.380, 337.500],
    ["TopMetal1", 2221.380, 487.500], ["TopMetal1", 2221.380, 637.500], ["TopMetal1", 2221.380, 787.500], ["TopMetal1", 2221.380, 937.500],
    ["TopMetal1", 2221.380, 1087.500], ["TopMetal1", 2221.380, 1237.500], ["TopMetal1", 2296.980, 37.500], ["TopMetal1", 2296.980, 187.500],
    ["TopMetal1", 2296.980, 337.500], ["TopMetal1", 2296.980, 487.500], ["TopMetal1", 2296.980, 637.500], ["TopMetal1", 2296.980, 787.500],
    ["TopMetal1", 2296.980, 937.500], ["TopMetal1", 2296.980, 1087.500], ["TopMetal1", 2296.980, 1237.500], ["TopMetal1", 2372.580, 37.500],
    ["TopMetal1", 2372.580, 187.500], ["TopMetal1", 2372.580, 337.500], ["TopMetal1", 2372.580, 487.500], ["TopMetal1", 2372.580, 637.500],
    ["TopMetal1", 2372.580, 787.500], ["TopMetal1", 2372.580, 937.500], ["TopMetal1", 2372.580, 1087.500], ["TopMetal1", 2372.580, 1237.500],
    ["TopMetal1", 2448.180, 37.500], ["TopMetal1", 2448.180, 187.500], ["TopMetal1", 2448.180, 337.500], ["TopMetal1", 2448.180, 487.500],
    ["TopMetal1", 2448.180, 637.500], ["TopMetal1", 2448.180, 787.500], ["TopMetal1", 2448.180, 937.500], ["TopMetal1", 2448.180, 1087.500],
    ["TopMetal1", 2448.180, 1237.500], ["TopMetal1", 2523.780, 37.500], ["TopMetal1", 2523.780, 187.500], ["TopMetal1", 2523.780, 337.500],
    ["TopMetal1", 2523.780, 487.500], ["TopMetal1", 2523.780, 637.500], ["TopMetal1", 2523.780, 787.500], ["TopMetal1", 2523.780, 937.500],
    ["TopMetal1", 2523.780, 1087.500], ["TopMetal1", 2523.780, 1237.500], ["TopMetal1", 2599.380, 37.500], ["TopMetal1", 2599.380, 187.500],
    ["TopMetal1", 2599.380, 337.500], ["TopMetal1", 2599.380, 487.500], ["TopMetal1", 2599.380, 637.500], ["TopMetal1", 2599.380, 787.500],
    ["TopMetal1", 2599.380, 937.500], ["TopMetal1", 2599.380, 1087.500], ["TopMetal1", 2599.380, 1237.500],
]
sources.VSS = [
    ["TopMetal1", 66.780, 112.500], ["TopMetal1", 66.780, 262.500], ["TopMetal1", 66.780, 412.500], ["TopMetal1", 66.780, 562.500],
    ["TopMetal1", 66.780, 712.500], ["TopMetal1", 66.780, 862.500], ["TopMetal1", 66.780, 1012.500], ["TopMetal1", 66.780, 1162.500],
    ["TopMetal1", 66.780, 1312.500], ["TopMetal1", 142.380, 112.500], ["TopMetal1", 142.380, 262.500], ["TopMetal1", 142.380, 412.500],
    ["TopMetal1", 142.380, 562.500], ["TopMetal1", 142.380, 712.500], ["TopMetal1", 142.380, 862.500], ["TopMetal1", 142.380, 1012.500],
    ["TopMetal1", 142.380, 1162.500], ["TopMetal1", 142.380, 1312.500], ["TopMetal1", 217.980, 112.500], ["TopMetal1", 217.980, 262.500],
    ["TopMetal1", 217.980, 412.500], ["TopMetal1", 217.980, 562.500], ["TopMetal1", 217.980, 712.500], ["TopMetal1", 217.980, 862.500],
    ["TopMetal1", 217.980, 1012.500], ["TopMetal1", 217.980, 1162.500], ["TopMetal1", 217.980, 1312.500], ["TopMetal1", 293.580, 112.500],
    ["TopMetal1", 293.580, 262.500], ["TopMetal1", 293.580, 412.500], ["TopMetal1", 293.580, 562.500], ["TopMetal1", 293.580, 712.500],
    ["TopMetal1", 293.580, 862.500], ["TopMetal1", 293.580, 1012.500], ["TopMetal1", 293.580, 1162.500], ["TopMetal1", 293.580, 1312.500],
    ["TopMetal1", 369.180, 112.500], ["TopMetal1", 369.180, 262.500], ["TopMetal1", 369.180, 412.500], ["TopMetal1", 369.180, 562.500],
    ["TopMetal1", 369.180, 712.500], ["TopMetal1", 369.180, 862.500], ["TopMetal1", 369.180, 1012.500], ["TopMetal1", 369.180, 1162.500],
    ["TopMetal1", 369.180, 1312.500], ["TopMetal1", 444.780, 112.500], ["TopMetal1", 444.780, 262.500], ["TopMetal1", 444.780, 412.500],
    ["TopMetal1", 444.780, 562.500], ["TopMetal1", 444.780, 712.500], ["TopMetal1", 444.780, 862.500], ["TopMetal1", 444.780, 1012.500],
    ["TopMetal1", 444.780, 1162.500], ["TopMetal1", 444.780, 1312.500], ["TopMetal1", 520.380, 112.500], ["TopMetal1", 520.380, 262.500],
    ["TopMetal1", 520.380, 412.500], ["TopMetal1", 520.380, 562.500], ["TopMetal1", 520.380, 712.500], ["TopMetal1", 520.380, 862.500],
    ["TopMetal1", 520.380, 1012.500], ["TopMetal1", 520.380, 1162.500], ["TopMetal1", 520.380, 1312.500], ["TopMetal1", 595.980, 112.500],
    ["TopMetal1", 595.980, 262.500], ["TopMetal1", 595.980, 412.500], ["TopMetal1", 595.980, 562.500], ["TopMetal1", 595.980, 712.500],
    ["TopMetal1", 595.980, 862.500], ["TopMetal1", 595.980, 1012.500], ["TopMetal1", 595.980, 1162.500], ["TopMetal1", 595.980, 1312.500],
    ["TopMetal1", 671.580, 112.500], ["TopMetal1", 671.580, 262.500], ["TopMetal1", 671.580, 412.500], ["TopMetal1", 671.580, 562.500],
    ["TopMetal1", 671.580, 712.500], ["TopMetal1", 671.580, 862.500], ["TopMetal1", 671.580, 1012.500], ["TopMetal1", 671.580, 1162.500],
    ["TopMetal1", 671.580, 1312.500], ["TopMetal1", 747.180, 112.500], ["TopMetal1", 747.180, 262.500], ["TopMetal1", 747.180, 412.500],
    ["TopMetal1", 747.180, 562.500], ["TopMetal1", 747.180, 712.500], ["TopMetal1", 747.180, 862.500], ["TopMetal1", 747.180, 1012.500],
    ["TopMetal1", 747.180, 1162.500], ["TopMetal1", 747.180, 1312.500], ["TopMetal1", 822.780, 112.500], ["TopMetal1", 822.780, 262.500],
    ["TopMetal1", 822.780, 412.500], ["TopMetal1", 822.780, 562.500], ["TopMetal1", 822.780, 712.500], ["TopMetal1", 822.780, 862.500],
    ["TopMetal1", 822.780, 1012.500], ["TopMetal1", 822.780, 1162.500], ["TopMetal1", 822.780, 1312.500], ["TopMetal1", 898.380, 112.500],
    ["TopMetal1", 898.380, 262.500], ["TopMetal1", 898.380, 412.500], ["TopMetal1", 898.380, 562.500], ["TopMetal1", 898.380, 712.500],
    ["TopMetal1", 898.380, 862.500], ["TopMetal1", 898.380, 1012.500], ["TopMetal1", 898.380, 1162.500], ["TopMetal1", 898.380, 1312.500],
    ["TopMetal1", 973.980, 112.500], ["TopMetal1", 973.980, 262.500], ["TopMetal1", 973.980, 412.500], ["TopMetal1", 973.980, 562.500],
    ["TopMetal1", 973.980, 712.500], ["TopMetal1", 973.980, 862.500], ["TopMetal1", 973.980, 1012.500], ["TopMetal1", 973.980, 1162.500],
    ["TopMetal1", 973.980, 1312.500], ["TopMetal1", 1049.580, 112.500], ["TopMetal1", 1049.580, 262.500], ["TopMetal1", 1049.580, 412.500],
    ["TopMetal1", 1049.580, 562.500], ["TopMetal1", 1049.580, 712.500], ["TopMetal1", 1049.580, 862.500], ["TopMetal1", 1049.580, 1012.500],
    ["TopMetal1", 1049.580, 1162.500], ["TopMetal1", 1049.580, 1312.500], ["TopMetal1", 1125.180, 112.500], ["TopMetal1", 1125.180, 262.500],
    ["TopMetal1", 1125.180, 412.500], ["TopMetal1", 1125.180, 562.500], ["TopMetal1", 1125.180, 712.500], ["TopMetal1", 1125.180, 862.500],
    ["TopMetal1", 1125.180, 1012.500], ["TopMetal1", 1125.180, 1162.500], ["TopMetal1", 1125.180, 1312.500], ["TopMetal1", 1200.780, 112.500],
    ["TopMetal1", 1200.780, 262.500], ["TopMetal1", 1200.780, 412.500], ["TopMetal1", 1200.780, 562.500], ["TopMetal1", 1200.780, 712.500],
    ["TopMetal1", 1200.780, 862.500], ["TopMetal1", 1200.780, 1012.500], ["TopMetal1", 1200.780, 1162.500], ["TopMetal1", 1200.780, 1312.500],
    ["TopMetal1", 1276.380, 112.500], ["TopMetal1", 1276.380, 262.500], ["TopMetal1", 1276.380, 412.500], ["TopMetal1", 1276.380, 562.500],
    ["TopMetal1", 1276.380, 712.500], ["TopMetal1", 1276.380, 862.500], ["TopMetal1", 1276.380, 1012.500], ["TopMetal1", 1276.380, 1162.500],
    ["TopMetal1", 1276.380, 1312.500], ["TopMetal1", 1351.980, 112.500], ["TopMetal1", 1351.980, 262.500], ["TopMetal1", 1351.980, 412.500],
    ["TopMetal1", 1351.980, 562.500], ["TopMetal1", 1351.980, 712.500], ["TopMetal1", 1351.980, 862.500], ["TopMetal1", 1351.980, 1012.500],
    ["TopMetal1", 1351.980, 1162.500], ["TopMetal1", 1351.980, 1312.500], ["TopMetal1", 1427.580, 112.500], ["TopMetal1", 1427.580, 262.500],
    ["TopMetal1", 1427.580, 412.500], ["TopMetal1", 1427.580, 562.500], ["TopMetal1", 1427.580, 712.500], ["TopMetal1", 1427.580, 862.500],
    ["TopMetal1", 1427.580, 1012.500], ["TopMetal1", 1427.580, 1162.500], ["TopMetal1", 1427.580, 1312.500], ["TopMetal1", 1503.180, 112.500],
    ["TopMetal1", 1503.180, 262.500], ["TopMetal1", 1503.180, 412.500], ["TopMetal1", 1503.180, 562.500], ["TopMetal1", 1503.180, 712.500],
    ["TopMetal1", 1503.180, 862.500], ["TopMetal1", 1503.180, 1012.500], ["TopMetal1", 1503.180, 1162.500], ["TopMetal1", 1503.180, 1312.500],
    ["TopMetal1", 1578.780, 112.500], ["TopMetal1", 1578.780, 262.500], ["TopMetal1", 1578.780, 412.500], ["TopMetal1", 1578.780, 562.500],
    ["TopMetal1", 1578.780, 712.500], ["TopMetal1", 1578.780, 862.500], ["TopMetal1", 1578.780, 1012.500], ["TopMetal1", 1578.780, 1162.500],
    ["TopMetal1", 1578.780, 1312.500], ["TopMetal1", 1654.380, 112.500], ["TopMetal1", 1654.380, 262.500], ["TopMetal1", 1654.380, 412.500],
    ["TopMetal1", 1654.380, 562.500], ["TopMetal1", 1654.380, 712.500], ["TopMetal1", 1654.380, 862.500], ["TopMetal1", 1654.380, 1012.500],
    ["TopMetal1", 1654.380, 1162.500], ["TopMetal1", 1654.380, 1312.500], ["TopMetal1", 1729.980, 112.500], ["TopMetal1", 1729.980, 262.500],
    ["TopMetal1", 1729.980, 412.500], ["TopMetal1", 1729.980, 562.500], ["TopMetal1", 1729.980, 712.500], ["TopMetal1", 1729.980, 862.500],
    ["TopMetal1", 1729.980, 1012.500], ["TopMetal1", 1729.980, 1162.500], ["TopMetal1", 1729.980, 1312.500], ["TopMetal1", 1805.580, 112.500],
    ["TopMetal1", 1805.580, 262.500], ["TopMetal1", 1805.580, 412.500], ["TopMetal1", 1805.580, 562.500], ["TopMetal1", 1805.580, 712.500],
    ["TopMetal1", 1805.580, 862.500], ["TopMetal1", 1805.580, 1012.500], ["TopMetal1", 1805.580, 1162.500], ["TopMetal1", 1805.580, 1312.500],
    ["TopMetal1", 1881.180, 112.500], ["TopMetal1", 1881.180, 262.500], ["TopMetal1", 1881.180, 412.500], ["TopMetal1", 1881.180, 562.500],
    ["TopMetal1", 1881.180, 712.500], ["TopMetal1", 1881.180, 862.500], ["TopMetal1", 1881.180, 1012.500], ["TopMetal1", 1881.180, 1162.500],
    ["TopMetal1", 1881.180, 1312.500], ["TopMetal1", 1956.780, 112.500], ["TopMetal1", 1956.780, 262.500], ["TopMetal1", 1956.780, 412.500],
    ["TopMetal1", 1956.780, 562.500], ["TopMetal1", 1956.780, 712.500], ["TopMetal1", 1956.780, 862.500], ["TopMetal1", 1956.780, 1012.500],
    ["TopMetal1", 1956.780, 1162.500], ["TopMetal1", 1956.780, 1312.500], ["TopMetal1", 2032.380, 112.500], ["TopMetal1", 2032.380, 262.500],
    ["TopMetal1", 2032.380, 412.500], ["TopMetal1", 2032.380, 562.500], ["TopMetal1", 2032.380, 712.500], ["TopMetal1", 2032.380, 862.500],
    ["TopMetal1", 2032.380, 1012.500], ["TopMetal1", 2032.380, 1162.500], ["TopMetal1", 2032.380, 1312.500], ["TopMetal1", 2107.980, 112.500],
    ["TopMetal1", 2107.980, 262.500], ["TopMetal1", 2107.980, 412.500], ["TopMetal1", 2107.980, 562.500], ["TopMetal1", 2107.980, 712.500],
    ["TopMetal1", 2107.980, 862.500], ["TopMetal1", 2107.980, 1012.500], ["TopMetal1", 2107.980, 1162.500], ["TopMetal1", 2107.980, 1312.500],
    ["TopMetal1", 2183.580, 112.500], ["TopMetal1", 2183.580, 262.500], ["TopMetal1", 2183.580, 412.500], ["TopMetal1", 2183.580, 562.500],
    ["TopMetal1", 2183.580, 712.500], ["TopMetal1", 2183.580, 862.500], ["TopMetal1", 2183.580, 1012.500], ["TopMetal1", 2183.580, 1162.500],
    ["TopMetal1", 2183.580, 1312.500], ["TopMetal1", 2259.180, 112.500], ["TopMetal1", 2259.180, 262.500], ["TopMetal1", 2259.180, 412.500],
    ["TopMetal1", 2259.180, 562.500], ["TopMetal1", 2259.180, 712.500], ["TopMetal1", 2259.180, 862.500], ["TopMetal1", 2259.180, 1012.500],
    ["TopMetal1", 2259.180, 1162.500], ["TopMetal1", 2259.180, 1312.500], ["TopMetal1", 2334.780, 112.500], ["TopMetal1", 2334.780, 262.500],
    ["TopMetal1", 2334.780, 412.500], ["TopMetal1", 2334.780, 562.500], ["TopMetal1", 2334.780, 712.500], ["TopMetal1", 2334.780, 862.500],
    ["TopMetal1", 2334.780, 1012.500], ["TopMetal1", 2334.780, 1162.500], ["TopMetal1", 2334.780, 1312.500], ["TopMetal1", 2410.380, 112.500],
    ["TopMetal1", 2410.380, 262.500], ["TopMetal1", 2410.380, 412.500], ["TopMetal1", 2410.380, 562.500], ["TopMetal1", 2410.380, 712.500],
    ["TopMetal1", 2410.380, 862.500], ["TopMetal1", 2410.380, 1012.500], ["TopMetal1", 2410.380, 1162.500], ["TopMetal1", 2410.380, 1312.500],
    ["TopMetal1", 2485.980, 112.500], ["TopMetal1", 2485.980, 262.500], ["TopMetal1", 2485.980, 412.500], ["TopMetal1", 2485.980, 562.500],
    ["TopMetal1", 2485.980, 712.500], ["TopMetal1", 2485.980, 862.500], ["TopMetal1", 2485.980, 1012.500], ["TopMetal1", 2485.980, 1162.500],
    ["TopMetal1", 2485.980, 1312.500], ["TopMetal1", 2561.580, 112.500], ["TopMetal1", 2561.580, 262.500], ["TopMetal1", 2561.580, 412.500],
    ["TopMetal1", 2561.580, 562.500], ["TopMetal1", 2561.580, 712.500], ["TopMetal1", 2561.580, 862.500], ["TopMetal1", 2561.580, 1012.500],
    ["TopMetal1", 2561.580, 1162.500], ["TopMetal1", 2561.580, 1312.500],
]
