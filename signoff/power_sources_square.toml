# ----------------------------------------------------------------------------
# power_sources_square.toml
# Supply feed points of the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

# Written by scripts/feed_points.py from 1_floorplan.def. The chip's
# TopMetal2 straps are 10 um wide at a pitch of 200 um per net, and
# each joins the TopMetal1 straps of its net where they cross.

[power]
# VDD: 176 points, chip straps at y = 211.840, 411.840, 611.840, 811.840, 1011.840, 1211.840, 1411.840, 1611.840
sources.VDD = [
  ["TopMetal1",    61.480,   211.840],
  ["TopMetal1",   137.080,   211.840],
  ["TopMetal1",   212.680,   211.840],
  ["TopMetal1",   288.280,   211.840],
  ["TopMetal1",   363.880,   211.840],
  ["TopMetal1",   439.480,   211.840],
  ["TopMetal1",   515.080,   211.840],
  ["TopMetal1",   590.680,   211.840],
  ["TopMetal1",   666.280,   211.840],
  ["TopMetal1",   741.880,   211.840],
  ["TopMetal1",   817.480,   211.840],
  ["TopMetal1",   893.080,   211.840],
  ["TopMetal1",   968.680,   211.840],
  ["TopMetal1",  1044.280,   211.840],
  ["TopMetal1",  1119.880,   211.840],
  ["TopMetal1",  1195.480,   211.840],
  ["TopMetal1",  1271.080,   211.840],
  ["TopMetal1",  1346.680,   211.840],
  ["TopMetal1",  1422.280,   211.840],
  ["TopMetal1",  1497.880,   211.840],
  ["TopMetal1",  1573.480,   211.840],
  ["TopMetal1",  1649.080,   211.840],
  ["TopMetal1",    61.480,   411.840],
  ["TopMetal1",   137.080,   411.840],
  ["TopMetal1",   212.680,   411.840],
  ["TopMetal1",   288.280,   411.840],
  ["TopMetal1",   363.880,   411.840],
  ["TopMetal1",   439.480,   411.840],
  ["TopMetal1",   515.080,   411.840],
  ["TopMetal1",   590.680,   411.840],
  ["TopMetal1",   666.280,   411.840],
  ["TopMetal1",   741.880,   411.840],
  ["TopMetal1",   817.480,   411.840],
  ["TopMetal1",   893.080,   411.840],
  ["TopMetal1",   968.680,   411.840],
  ["TopMetal1",  1044.280,   411.840],
  ["TopMetal1",  1119.880,   411.840],
  ["TopMetal1",  1195.480,   411.840],
  ["TopMetal1",  1271.080,   411.840],
  ["TopMetal1",  1346.680,   411.840],
  ["TopMetal1",  1422.280,   411.840],
  ["TopMetal1",  1497.880,   411.840],
  ["TopMetal1",  1573.480,   411.840],
  ["TopMetal1",  1649.080,   411.840],
  ["TopMetal1",    61.480,   611.840],
  ["TopMetal1",   137.080,   611.840],
  ["TopMetal1",   212.680,   611.840],
  ["TopMetal1",   288.280,   611.840],
  ["TopMetal1",   363.880,   611.840],
  ["TopMetal1",   439.480,   611.840],
  ["TopMetal1",   515.080,   611.840],
  ["TopMetal1",   590.680,   611.840],
  ["TopMetal1",   666.280,   611.840],
  ["TopMetal1",   741.880,   611.840],
  ["TopMetal1",   817.480,   611.840],
  ["TopMetal1",   893.080,   611.840],
  ["TopMetal1",   968.680,   611.840],
  ["TopMetal1",  1044.280,   611.840],
  ["TopMetal1",  1119.880,   611.840],
  ["TopMetal1",  1195.480,   611.840],
  ["TopMetal1",  1271.080,   611.840],
  ["TopMetal1",  1346.680,   611.840],
  ["TopMetal1",  1422.280,   611.840],
  ["TopMetal1",  1497.880,   611.840],
  ["TopMetal1",  1573.480,   611.840],
  ["TopMetal1",  1649.080,   611.840],
  ["TopMetal1",    61.480,   811.840],
  ["TopMetal1",   137.080,   811.840],
  ["TopMetal1",   212.680,   811.840],
  ["TopMetal1",   288.280,   811.840],
  ["TopMetal1",   363.880,   811.840],
  ["TopMetal1",   439.480,   811.840],
  ["TopMetal1",   515.080,   811.840],
  ["TopMetal1",   590.680,   811.840],
  ["TopMetal1",   666.280,   811.840],
  ["TopMetal1",   741.880,   811.840],
  ["TopMetal1",   817.480,   811.840],
  ["TopMetal1",   893.080,   811.840],
  ["TopMetal1",   968.680,   811.840],
  ["TopMetal1",  1044.280,   811.840],
  ["TopMetal1",  1119.880,   811.840],
  ["TopMetal1",  1195.480,   811.840],
  ["TopMetal1",  1271.080,   811.840],
  ["TopMetal1",  1346.680,   811.840],
  ["TopMetal1",  1422.280,   811.840],
  ["TopMetal1",  1497.880,   811.840],
  ["TopMetal1",  1573.480,   811.840],
  ["TopMetal1",  1649.080,   811.840],
  ["TopMetal1",    61.480,  1011.840],
  ["TopMetal1",   137.080,  1011.840],
  ["TopMetal1",   212.680,  1011.840],
  ["TopMetal1",   288.280,  1011.840],
  ["TopMetal1",   363.880,  1011.840],
  ["TopMetal1",   439.480,  1011.840],
  ["TopMetal1",   515.080,  1011.840],
  ["TopMetal1",   590.680,  1011.840],
  ["TopMetal1",   666.280,  1011.840],
  ["TopMetal1",   741.880,  1011.840],
  ["TopMetal1",   817.480,  1011.840],
  ["TopMetal1",   893.080,  1011.840],
  ["TopMetal1",   968.680,  1011.840],
  ["TopMetal1",  1044.280,  1011.840],
  ["TopMetal1",  1119.880,  1011.840],
  ["TopMetal1",  1195.480,  1011.840],
  ["TopMetal1",  1271.080,  1011.840],
  ["TopMetal1",  1346.680,  1011.840],
  ["TopMetal1",  1422.280,  1011.840],
  ["TopMetal1",  1497.880,  1011.840],
  ["TopMetal1",  1573.480,  1011.840],
  ["TopMetal1",  1649.080,  1011.840],
  ["TopMetal1",    61.480,  1211.840],
  ["TopMetal1",   137.080,  1211.840],
  ["TopMetal1",   212.680,  1211.840],
  ["TopMetal1",   288.280,  1211.840],
  ["TopMetal1",   363.880,  1211.840],
  ["TopMetal1",   439.480,  1211.840],
  ["TopMetal1",   515.080,  1211.840],
  ["TopMetal1",   590.680,  1211.840],
  ["TopMetal1",   666.280,  1211.840],
  ["TopMetal1",   741.880,  1211.840],
  ["TopMetal1",   817.480,  1211.840],
  ["TopMetal1",   893.080,  1211.840],
  ["TopMetal1",   968.680,  1211.840],
  ["TopMetal1",  1044.280,  1211.840],
  ["TopMetal1",  1119.880,  1211.840],
  ["TopMetal1",  1195.480,  1211.840],
  ["TopMetal1",  1271.080,  1211.840],
  ["TopMetal1",  1346.680,  1211.840],
  ["TopMetal1",  1422.280,  1211.840],
  ["TopMetal1",  1497.880,  1211.840],
  ["TopMetal1",  1573.480,  1211.840],
  ["TopMetal1",  1649.080,  1211.840],
  ["TopMetal1",    61.480,  1411.840],
  ["TopMetal1",   137.080,  1411.840],
  ["TopMetal1",   212.680,  1411.840],
  ["TopMetal1",   288.280,  1411.840],
  ["TopMetal1",   363.880,  1411.840],
  ["TopMetal1",   439.480,  1411.840],
  ["TopMetal1",   515.080,  1411.840],
  ["TopMetal1",   590.680,  1411.840],
  ["TopMetal1",   666.280,  1411.840],
  ["TopMetal1",   741.880,  1411.840],
  ["TopMetal1",   817.480,  1411.840],
  ["TopMetal1",   893.080,  1411.840],
  ["TopMetal1",   968.680,  1411.840],
  ["TopMetal1",  1044.280,  1411.840],
  ["TopMetal1",  1119.880,  1411.840],
  ["TopMetal1",  1195.480,  1411.840],
  ["TopMetal1",  1271.080,  1411.840],
  ["TopMetal1",  1346.680,  1411.840],
  ["TopMetal1",  1422.280,  1411.840],
  ["TopMetal1",  1497.880,  1411.840],
  ["TopMetal1",  1573.480,  1411.840],
  ["TopMetal1",  1649.080,  1411.840],
  ["TopMetal1",    61.480,  1611.840],
  ["TopMetal1",   137.080,  1611.840],
  ["TopMetal1",   212.680,  1611.840],
  ["TopMetal1",   288.280,  1611.840],
  ["TopMetal1",   363.880,  1611.840],
  ["TopMetal1",   439.480,  1611.840],
  ["TopMetal1",   515.080,  1611.840],
  ["TopMetal1",   590.680,  1611.840],
  ["TopMetal1",   666.280,  1611.840],
  ["TopMetal1",   741.880,  1611.840],
  ["TopMetal1",   817.480,  1611.840],
  ["TopMetal1",   893.080,  1611.840],
  ["TopMetal1",   968.680,  1611.840],
  ["TopMetal1",  1044.280,  1611.840],
  ["TopMetal1",  1119.880,  1611.840],
  ["TopMetal1",  1195.480,  1611.840],
  ["TopMetal1",  1271.080,  1611.840],
  ["TopMetal1",  1346.680,  1611.840],
  ["TopMetal1",  1422.280,  1611.840],
  ["TopMetal1",  1497.880,  1611.840],
  ["TopMetal1",  1573.480,  1611.840],
  ["TopMetal1",  1649.080,  1611.840],
]
# VSS: 184 points, chip straps at y = 111.840, 311.840, 511.840, 711.840, 911.840, 1111.840, 1311.840, 1511.840
sources.VSS = [
  ["TopMetal1",    23.680,   111.840],
  ["TopMetal1",    99.280,   111.840],
  ["TopMetal1",   174.880,   111.840],
  ["TopMetal1",   250.480,   111.840],
  ["TopMetal1",   326.080,   111.840],
  ["TopMetal1",   401.680,   111.840],
  ["TopMetal1",   477.280,   111.840],
  ["TopMetal1",   552.880,   111.840],
  ["TopMetal1",   628.480,   111.840],
  ["TopMetal1",   704.080,   111.840],
  ["TopMetal1",   779.680,   111.840],
  ["TopMetal1",   855.280,   111.840],
  ["TopMetal1",   930.880,   111.840],
  ["TopMetal1",  1006.480,   111.840],
  ["TopMetal1",  1082.080,   111.840],
  ["TopMetal1",  1157.680,   111.840],
  ["TopMetal1",  1233.280,   111.840],
  ["TopMetal1",  1308.880,   111.840],
  ["TopMetal1",  1384.480,   111.840],
  ["TopMetal1",  1460.080,   111.840],
  ["TopMetal1",  1535.680,   111.840],
  ["TopMetal1",  1611.280,   111.840],
  ["TopMetal1",  1686.880,   111.840],
  ["TopMetal1",    23.680,   311.840],
  ["TopMetal1",    99.280,   311.840],
  ["TopMetal1",   174.880,   311.840],
  ["TopMetal1",   250.480,   311.840],
  ["TopMetal1",   326.080,   311.840],
  ["TopMetal1",   401.680,   311.840],
  ["TopMetal1",   477.280,   311.840],
  ["TopMetal1",   552.880,   311.840],
  ["TopMetal1",   628.480,   311.840],
  ["TopMetal1",   704.080,   311.840],
  ["TopMetal1",   779.680,   311.840],
  ["TopMetal1",   855.280,   311.840],
  ["TopMetal1",   930.880,   311.840],
  ["TopMetal1",  1006.480,   311.840],
  ["TopMetal1",  1082.080,   311.840],
  ["TopMetal1",  1157.680,   311.840],
  ["TopMetal1",  1233.280,   311.840],
  ["TopMetal1",  1308.880,   311.840],
  ["TopMetal1",  1384.480,   311.840],
  ["TopMetal1",  1460.080,   311.840],
  ["TopMetal1",  1535.680,   311.840],
  ["TopMetal1",  1611.280,   311.840],
  ["TopMetal1",  1686.880,   311.840],
  ["TopMetal1",    23.680,   511.840],
  ["TopMetal1",    99.280,   511.840],
  ["TopMetal1",   174.880,   511.840],
  ["TopMetal1",   250.480,   511.840],
  ["TopMetal1",   326.080,   511.840],
  ["TopMetal1",   401.680,   511.840],
  ["TopMetal1",   477.280,   511.840],
  ["TopMetal1",   552.880,   511.840],
  ["TopMetal1",   628.480,   511.840],
  ["TopMetal1",   704.080,   511.840],
  ["TopMetal1",   779.680,   511.840],
  ["TopMetal1",   855.280,   511.840],
  ["TopMetal1",   930.880,   511.840],
  ["TopMetal1",  1006.480,   511.840],
  ["TopMetal1",  1082.080,   511.840],
  ["TopMetal1",  1157.680,   511.840],
  ["TopMetal1",  1233.280,   511.840],
  ["TopMetal1",  1308.880,   511.840],
  ["TopMetal1",  1384.480,   511.840],
  ["TopMetal1",  1460.080,   511.840],
  ["TopMetal1",  1535.680,   511.840],
  ["TopMetal1",  1611.280,   511.840],
  ["TopMetal1",  1686.880,   511.840],
  ["TopMetal1",    23.680,   711.840],
  ["TopMetal1",    99.280,   711.840],
  ["TopMetal1",   174.880,   711.840],
  ["TopMetal1",   250.480,   711.840],
  ["TopMetal1",   326.080,   711.840],
  ["TopMetal1",   401.680,   711.840],
  ["TopMetal1",   477.280,   711.840],
  ["TopMetal1",   552.880,   711.840],
  ["TopMetal1",   628.480,   711.840],
  ["TopMetal1",   704.080,   711.840],
  ["TopMetal1",   779.680,   711.840],
  ["TopMetal1",   855.280,   711.840],
  ["TopMetal1",   930.880,   711.840],
  ["TopMetal1",  1006.480,   711.840],
  ["TopMetal1",  1082.080,   711.840],
  ["TopMetal1",  1157.680,   711.840],
  ["TopMetal1",  1233.280,   711.840],
  ["TopMetal1",  1308.880,   711.840],
  ["TopMetal1",  1384.480,   711.840],
  ["TopMetal1",  1460.080,   711.840],
  ["TopMetal1",  1535.680,   711.840],
  ["TopMetal1",  1611.280,   711.840],
  ["TopMetal1",  1686.880,   711.840],
  ["TopMetal1",    23.680,   911.840],
  ["TopMetal1",    99.280,   911.840],
  ["TopMetal1",   174.880,   911.840],
  ["TopMetal1",   250.480,   911.840],
  ["TopMetal1",   326.080,   911.840],
  ["TopMetal1",   401.680,   911.840],
  ["TopMetal1",   477.280,   911.840],
  ["TopMetal1",   552.880,   911.840],
  ["TopMetal1",   628.480,   911.840],
  ["TopMetal1",   704.080,   911.840],
  ["TopMetal1",   779.680,   911.840],
  ["TopMetal1",   855.280,   911.840],
  ["TopMetal1",   930.880,   911.840],
  ["TopMetal1",  1006.480,   911.840],
  ["TopMetal1",  1082.080,   911.840],
  ["TopMetal1",  1157.680,   911.840],
  ["TopMetal1",  1233.280,   911.840],
  ["TopMetal1",  1308.880,   911.840],
  ["TopMetal1",  1384.480,   911.840],
  ["TopMetal1",  1460.080,   911.840],
  ["TopMetal1",  1535.680,   911.840],
  ["TopMetal1",  1611.280,   911.840],
  ["TopMetal1",  1686.880,   911.840],
  ["TopMetal1",    23.680,  1111.840],
  ["TopMetal1",    99.280,  1111.840],
  ["TopMetal1",   174.880,  1111.840],
  ["TopMetal1",   250.480,  1111.840],
  ["TopMetal1",   326.080,  1111.840],
  ["TopMetal1",   401.680,  1111.840],
  ["TopMetal1",   477.280,  1111.840],
  ["TopMetal1",   552.880,  1111.840],
  ["TopMetal1",   628.480,  1111.840],
  ["TopMetal1",   704.080,  1111.840],
  ["TopMetal1",   779.680,  1111.840],
  ["TopMetal1",   855.280,  1111.840],
  ["TopMetal1",   930.880,  1111.840],
  ["TopMetal1",  1006.480,  1111.840],
  ["TopMetal1",  1082.080,  1111.840],
  ["TopMetal1",  1157.680,  1111.840],
  ["TopMetal1",  1233.280,  1111.840],
  ["TopMetal1",  1308.880,  1111.840],
  ["TopMetal1",  1384.480,  1111.840],
  ["TopMetal1",  1460.080,  1111.840],
  ["TopMetal1",  1535.680,  1111.840],
  ["TopMetal1",  1611.280,  1111.840],
  ["TopMetal1",  1686.880,  1111.840],
  ["TopMetal1",    23.680,  1311.840],
  ["TopMetal1",    99.280,  1311.840],
  ["TopMetal1",   174.880,  1311.840],
  ["TopMetal1",   250.480,  1311.840],
  ["TopMetal1",   326.080,  1311.840],
  ["TopMetal1",   401.680,  1311.840],
  ["TopMetal1",   477.280,  1311.840],
  ["TopMetal1",   552.880,  1311.840],
  ["TopMetal1",   628.480,  1311.840],
  ["TopMetal1",   704.080,  1311.840],
  ["TopMetal1",   779.680,  1311.840],
  ["TopMetal1",   855.280,  1311.840],
  ["TopMetal1",   930.880,  1311.840],
  ["TopMetal1",  1006.480,  1311.840],
  ["TopMetal1",  1082.080,  1311.840],
  ["TopMetal1",  1157.680,  1311.840],
  ["TopMetal1",  1233.280,  1311.840],
  ["TopMetal1",  1308.880,  1311.840],
  ["TopMetal1",  1384.480,  1311.840],
  ["TopMetal1",  1460.080,  1311.840],
  ["TopMetal1",  1535.680,  1311.840],
  ["TopMetal1",  1611.280,  1311.840],
  ["TopMetal1",  1686.880,  1311.840],
  ["TopMetal1",    23.680,  1511.840],
  ["TopMetal1",    99.280,  1511.840],
  ["TopMetal1",   174.880,  1511.840],
  ["TopMetal1",   250.480,  1511.840],
  ["TopMetal1",   326.080,  1511.840],
  ["TopMetal1",   401.680,  1511.840],
  ["TopMetal1",   477.280,  1511.840],
  ["TopMetal1",   552.880,  1511.840],
  ["TopMetal1",   628.480,  1511.840],
  ["TopMetal1",   704.080,  1511.840],
  ["TopMetal1",   779.680,  1511.840],
  ["TopMetal1",   855.280,  1511.840],
  ["TopMetal1",   930.880,  1511.840],
  ["TopMetal1",  1006.480,  1511.840],
  ["TopMetal1",  1082.080,  1511.840],
  ["TopMetal1",  1157.680,  1511.840],
  ["TopMetal1",  1233.280,  1511.840],
  ["TopMetal1",  1308.880,  1511.840],
  ["TopMetal1",  1384.480,  1511.840],
  ["TopMetal1",  1460.080,  1511.840],
  ["TopMetal1",  1535.680,  1511.840],
  ["TopMetal1",  1611.280,  1511.840],
  ["TopMetal1",  1686.880,  1511.840],
]
