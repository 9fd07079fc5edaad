include = "signoff/linnet_rwb.toml"

# FEED AT THE EAST AND WEST EDGES
# Each TopMetal2 strap of the block is fed at its two ends only, 2 um inside the ends of its pin shape at
# x = 30.24 and 4,539.84 um, in place of the whole length of the pin that the sign-off feeds by default.
# Written by scripts/edge_sources.py from the top's final DEF.
[power.sources]
VDD = [
  ["TopMetal2", 32.24, 67.74], ["TopMetal2", 4537.84, 67.74],
  ["TopMetal2", 32.24, 117.74], ["TopMetal2", 4537.84, 117.74],
  ["TopMetal2", 32.24, 167.74], ["TopMetal2", 4537.84, 167.74],
  ["TopMetal2", 32.24, 217.74], ["TopMetal2", 4537.84, 217.74],
  ["TopMetal2", 32.24, 267.74], ["TopMetal2", 4537.84, 267.74],
  ["TopMetal2", 32.24, 317.74], ["TopMetal2", 4537.84, 317.74],
  ["TopMetal2", 32.24, 367.74], ["TopMetal2", 4537.84, 367.74],
  ["TopMetal2", 32.24, 417.74], ["TopMetal2", 4537.84, 417.74],
  ["TopMetal2", 32.24, 467.74], ["TopMetal2", 4537.84, 467.74],
  ["TopMetal2", 32.24, 517.74], ["TopMetal2", 4537.84, 517.74],
  ["TopMetal2", 32.24, 567.74], ["TopMetal2", 4537.84, 567.74],
  ["TopMetal2", 32.24, 617.74], ["TopMetal2", 4537.84, 617.74],
  ["TopMetal2", 32.24, 667.74], ["TopMetal2", 4537.84, 667.74],
  ["TopMetal2", 32.24, 717.74], ["TopMetal2", 4537.84, 717.74],
  ["TopMetal2", 32.24, 767.74], ["TopMetal2", 4537.84, 767.74],
  ["TopMetal2", 32.24, 817.74], ["TopMetal2", 4537.84, 817.74],
  ["TopMetal2", 32.24, 867.74], ["TopMetal2", 4537.84, 867.74],
  ["TopMetal2", 32.24, 917.74], ["TopMetal2", 4537.84, 917.74],
  ["TopMetal2", 32.24, 967.74], ["TopMetal2", 4537.84, 967.74],
  ["TopMetal2", 32.24, 1017.74], ["TopMetal2", 4537.84, 1017.74],
  ["TopMetal2", 32.24, 1067.74], ["TopMetal2", 4537.84, 1067.74],
  ["TopMetal2", 32.24, 1117.74], ["TopMetal2", 4537.84, 1117.74],
  ["TopMetal2", 32.24, 1167.74], ["TopMetal2", 4537.84, 1167.74],
  ["TopMetal2", 32.24, 1217.74], ["TopMetal2", 4537.84, 1217.74],
  ["TopMetal2", 32.24, 1267.74], ["TopMetal2", 4537.84, 1267.74],
  ["TopMetal2", 32.24, 1317.74], ["TopMetal2", 4537.84, 1317.74],
  ["TopMetal2", 32.24, 1367.74], ["TopMetal2", 4537.84, 1367.74],
  ["TopMetal2", 32.24, 1417.74], ["TopMetal2", 4537.84, 1417.74],
  ["TopMetal2", 32.24, 1467.74], ["TopMetal2", 4537.84, 1467.74],
  ["TopMetal2", 32.24, 1517.74], ["TopMetal2", 4537.84, 1517.74],
  ["TopMetal2", 32.24, 1567.74], ["TopMetal2", 4537.84, 1567.74],
  ["TopMetal2", 32.24, 1617.74], ["TopMetal2", 4537.84, 1617.74],
  ["TopMetal2", 32.24, 1667.74], ["TopMetal2", 4537.84, 1667.74],
  ["TopMetal2", 32.24, 1717.74], ["TopMetal2", 4537.84, 1717.74],
  ["TopMetal2", 32.24, 1767.74], ["TopMetal2", 4537.84, 1767.74],
  ["TopMetal2", 32.24, 1817.74], ["TopMetal2", 4537.84, 1817.74],
  ["TopMetal2", 32.24, 1867.74], ["TopMetal2", 4537.84, 1867.74],
  ["TopMetal2", 32.24, 1917.74], ["TopMetal2", 4537.84, 1917.74],
  ["TopMetal2", 32.24, 1967.74], ["TopMetal2", 4537.84, 1967.74],
  ["TopMetal2", 32.24, 2017.74], ["TopMetal2", 4537.84, 2017.74],
  ["TopMetal2", 32.24, 2067.74], ["TopMetal2", 4537.84, 2067.74],
  ["TopMetal2", 32.24, 2117.74], ["TopMetal2", 4537.84, 2117.74],
  ["TopMetal2", 32.24, 2167.74], ["TopMetal2", 4537.84, 2167.74],
  ["TopMetal2", 32.24, 2217.74], ["TopMetal2", 4537.84, 2217.74],
]
VSS = [
  ["TopMetal2", 32.24, 42.74], ["TopMetal2", 4537.84, 42.74],
  ["TopMetal2", 32.24, 92.74], ["TopMetal2", 4537.84, 92.74],
  ["TopMetal2", 32.24, 142.74], ["TopMetal2", 4537.84, 142.74],
  ["TopMetal2", 32.24, 192.74], ["TopMetal2", 4537.84, 192.74],
  ["TopMetal2", 32.24, 242.74], ["TopMetal2", 4537.84, 242.74],
  ["TopMetal2", 32.24, 292.74], ["TopMetal2", 4537.84, 292.74],
  ["TopMetal2", 32.24, 342.74], ["TopMetal2", 4537.84, 342.74],
  ["TopMetal2", 32.24, 392.74], ["TopMetal2", 4537.84, 392.74],
  ["TopMetal2", 32.24, 442.74], ["TopMetal2", 4537.84, 442.74],
  ["TopMetal2", 32.24, 492.74], ["TopMetal2", 4537.84, 492.74],
  ["TopMetal2", 32.24, 542.74], ["TopMetal2", 4537.84, 542.74],
  ["TopMetal2", 32.24, 592.74], ["TopMetal2", 4537.84, 592.74],
  ["TopMetal2", 32.24, 642.74], ["TopMetal2", 4537.84, 642.74],
  ["TopMetal2", 32.24, 692.74], ["TopMetal2", 4537.84, 692.74],
  ["TopMetal2", 32.24, 742.74], ["TopMetal2", 4537.84, 742.74],
  ["TopMetal2", 32.24, 792.74], ["TopMetal2", 4537.84, 792.74],
  ["TopMetal2", 32.24, 842.74], ["TopMetal2", 4537.84, 842.74],
  ["TopMetal2", 32.24, 892.74], ["TopMetal2", 4537.84, 892.74],
  ["TopMetal2", 32.24, 942.74], ["TopMetal2", 4537.84, 942.74],
  ["TopMetal2", 32.24, 992.74], ["TopMetal2", 4537.84, 992.74],
  ["TopMetal2", 32.24, 1042.74], ["TopMetal2", 4537.84, 1042.74],
  ["TopMetal2", 32.24, 1092.74], ["TopMetal2", 4537.84, 1092.74],
  ["TopMetal2", 32.24, 1142.74], ["TopMetal2", 4537.84, 1142.74],
  ["TopMetal2", 32.24, 1192.74], ["TopMetal2", 4537.84, 1192.74],
  ["TopMetal2", 32.24, 1242.74], ["TopMetal2", 4537.84, 1242.74],
  ["TopMetal2", 32.24, 1292.74], ["TopMetal2", 4537.84, 1292.74],
  ["TopMetal2", 32.24, 1342.74], ["TopMetal2", 4537.84, 1342.74],
  ["TopMetal2", 32.24, 1392.74], ["TopMetal2", 4537.84, 1392.74],
  ["TopMetal2", 32.24, 1442.74], ["TopMetal2", 4537.84, 1442.74],
  ["TopMetal2", 32.24, 1492.74], ["TopMetal2", 4537.84, 1492.74],
  ["TopMetal2", 32.24, 1542.74], ["TopMetal2", 4537.84, 1542.74],
  ["TopMetal2", 32.24, 1592.74], ["TopMetal2", 4537.84, 1592.74],
  ["TopMetal2", 32.24, 1642.74], ["TopMetal2", 4537.84, 1642.74],
  ["TopMetal2", 32.24, 1692.74], ["TopMetal2", 4537.84, 1692.74],
  ["TopMetal2", 32.24, 1742.74], ["TopMetal2", 4537.84, 1742.74],
  ["TopMetal2", 32.24, 1792.74], ["TopMetal2", 4537.84, 1792.74],
  ["TopMetal2", 32.24, 1842.74], ["TopMetal2", 4537.84, 1842.74],
  ["TopMetal2", 32.24, 1892.74], ["TopMetal2", 4537.84, 1892.74],
  ["TopMetal2", 32.24, 1942.74], ["TopMetal2", 4537.84, 1942.74],
  ["TopMetal2", 32.24, 1992.74], ["TopMetal2", 4537.84, 1992.74],
  ["TopMetal2", 32.24, 2042.74], ["TopMetal2", 4537.84, 2042.74],
  ["TopMetal2", 32.24, 2092.74], ["TopMetal2", 4537.84, 2092.74],
  ["TopMetal2", 32.24, 2142.74], ["TopMetal2", 4537.84, 2142.74],
  ["TopMetal2", 32.24, 2192.74], ["TopMetal2", 4537.84, 2192.74],
  ["TopMetal2", 32.24, 2242.74], ["TopMetal2", 4537.84, 2242.74],
]
