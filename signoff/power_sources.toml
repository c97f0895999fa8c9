# ----------------------------------------------------------------------------
# power_sources.toml
# Supply feed points of the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

# Written by scripts/feed_points.py from 1_floorplan.def. The chip's
# TopMetal2 straps are 10 um wide at a pitch of 200 um per net, and
# each joins the TopMetal1 straps of its net where they cross.

[power]
# VDD: 200 points, chip straps at y = 130.400, 330.400, 530.400, 730.400, 930.400, 1130.400, 1330.400
sources.VDD = [
  ["TopMetal1",    61.480,   130.400],
  ["TopMetal1",   137.080,   130.400],
  ["TopMetal1",   212.680,   130.400],
  ["TopMetal1",   288.280,   130.400],
  ["TopMetal1",   363.880,   130.400],
  ["TopMetal1",   439.480,   130.400],
  ["TopMetal1",   515.080,   130.400],
  ["TopMetal1",   590.680,   130.400],
  ["TopMetal1",   666.280,   130.400],
  ["TopMetal1",   741.880,   130.400],
  ["TopMetal1",   817.480,   130.400],
  ["TopMetal1",   893.080,   130.400],
  ["TopMetal1",   968.680,   130.400],
  ["TopMetal1",  1044.280,   130.400],
  ["TopMetal1",  1119.880,   130.400],
  ["TopMetal1",  1195.480,   130.400],
  ["TopMetal1",  1271.080,   130.400],
  ["TopMetal1",  1346.680,   130.400],
  ["TopMetal1",  1422.280,   130.400],
  ["TopMetal1",  1497.880,   130.400],
  ["TopMetal1",  1573.480,   130.400],
  ["TopMetal1",  1649.080,   130.400],
  ["TopMetal1",  1724.680,   130.400],
  ["TopMetal1",  1800.280,   130.400],
  ["TopMetal1",  1875.880,   130.400],
  ["TopMetal1",  1951.480,   130.400],
  ["TopMetal1",  2027.080,   130.400],
  ["TopMetal1",  2102.680,   130.400],
  ["TopMetal1",    61.480,   330.400],
  ["TopMetal1",   137.080,   330.400],
  ["TopMetal1",   212.680,   330.400],
  ["TopMetal1",   288.280,   330.400],
  ["TopMetal1",   363.880,   330.400],
  ["TopMetal1",   439.480,   330.400],
  ["TopMetal1",   515.080,   330.400],
  ["TopMetal1",   590.680,   330.400],
  ["TopMetal1",   666.280,   330.400],
  ["TopMetal1",   741.880,   330.400],
  ["TopMetal1",   817.480,   330.400],
  ["TopMetal1",   893.080,   330.400],
  ["TopMetal1",   968.680,   330.400],
  ["TopMetal1",  1044.280,   330.400],
  ["TopMetal1",  1119.880,   330.400],
  ["TopMetal1",  1195.480,   330.400],
  ["TopMetal1",  1271.080,   330.400],
  ["TopMetal1",  1346.680,   330.400],
  ["TopMetal1",  1422.280,   330.400],
  ["TopMetal1",  1497.880,   330.400],
  ["TopMetal1",  1573.480,   330.400],
  ["TopMetal1",  1649.080,   330.400],
  ["TopMetal1",  1724.680,   330.400],
  ["TopMetal1",  1800.280,   330.400],
  ["TopMetal1",  1875.880,   330.400],
  ["TopMetal1",  1951.480,   330.400],
  ["TopMetal1",  2027.080,   330.400],
  ["TopMetal1",  2102.680,   330.400],
  ["TopMetal1",    17.420,   530.400],
  ["TopMetal1",    61.480,   530.400],
  ["TopMetal1",   137.080,   530.400],
  ["TopMetal1",   212.680,   530.400],
  ["TopMetal1",   288.280,   530.400],
  ["TopMetal1",   363.880,   530.400],
  ["TopMetal1",   439.480,   530.400],
  ["TopMetal1",   515.080,   530.400],
  ["TopMetal1",   590.680,   530.400],
  ["TopMetal1",   666.280,   530.400],
  ["TopMetal1",   741.880,   530.400],
  ["TopMetal1",   817.480,   530.400],
  ["TopMetal1",   893.080,   530.400],
  ["TopMetal1",   968.680,   530.400],
  ["TopMetal1",  1044.280,   530.400],
  ["TopMetal1",  1119.880,   530.400],
  ["TopMetal1",  1195.480,   530.400],
  ["TopMetal1",  1271.080,   530.400],
  ["TopMetal1",  1346.680,   530.400],
  ["TopMetal1",  1422.280,   530.400],
  ["TopMetal1",  1497.880,   530.400],
  ["TopMetal1",  1573.480,   530.400],
  ["TopMetal1",  1649.080,   530.400],
  ["TopMetal1",  1724.680,   530.400],
  ["TopMetal1",  1800.280,   530.400],
  ["TopMetal1",  1875.880,   530.400],
  ["TopMetal1",  1951.480,   530.400],
  ["TopMetal1",  2027.080,   530.400],
  ["TopMetal1",  2102.680,   530.400],
  ["TopMetal1",  2149.220,   530.400],
  ["TopMetal1",    17.420,   730.400],
  ["TopMetal1",    61.480,   730.400],
  ["TopMetal1",   137.080,   730.400],
  ["TopMetal1",   212.680,   730.400],
  ["TopMetal1",   288.280,   730.400],
  ["TopMetal1",   363.880,   730.400],
  ["TopMetal1",   439.480,   730.400],
  ["TopMetal1",   515.080,   730.400],
  ["TopMetal1",   590.680,   730.400],
  ["TopMetal1",   666.280,   730.400],
  ["TopMetal1",   741.880,   730.400],
  ["TopMetal1",   817.480,   730.400],
  ["TopMetal1",   893.080,   730.400],
  ["TopMetal1",   968.680,   730.400],
  ["TopMetal1",  1044.280,   730.400],
  ["TopMetal1",  1119.880,   730.400],
  ["TopMetal1",  1195.480,   730.400],
  ["TopMetal1",  1271.080,   730.400],
  ["TopMetal1",  1346.680,   730.400],
  ["TopMetal1",  1422.280,   730.400],
  ["TopMetal1",  1497.880,   730.400],
  ["TopMetal1",  1573.480,   730.400],
  ["TopMetal1",  1649.080,   730.400],
  ["TopMetal1",  1724.680,   730.400],
  ["TopMetal1",  1800.280,   730.400],
  ["TopMetal1",  1875.880,   730.400],
  ["TopMetal1",  1951.480,   730.400],
  ["TopMetal1",  2027.080,   730.400],
  ["TopMetal1",  2102.680,   730.400],
  ["TopMetal1",  2149.220,   730.400],
  ["TopMetal1",    61.480,   930.400],
  ["TopMetal1",   137.080,   930.400],
  ["TopMetal1",   212.680,   930.400],
  ["TopMetal1",   288.280,   930.400],
  ["TopMetal1",   363.880,   930.400],
  ["TopMetal1",   439.480,   930.400],
  ["TopMetal1",   515.080,   930.400],
  ["TopMetal1",   590.680,   930.400],
  ["TopMetal1",   666.280,   930.400],
  ["TopMetal1",   741.880,   930.400],
  ["TopMetal1",   817.480,   930.400],
  ["TopMetal1",   893.080,   930.400],
  ["TopMetal1",   968.680,   930.400],
  ["TopMetal1",  1044.280,   930.400],
  ["TopMetal1",  1119.880,   930.400],
  ["TopMetal1",  1195.480,   930.400],
  ["TopMetal1",  1271.080,   930.400],
  ["TopMetal1",  1346.680,   930.400],
  ["TopMetal1",  1422.280,   930.400],
  ["TopMetal1",  1497.880,   930.400],
  ["TopMetal1",  1573.480,   930.400],
  ["TopMetal1",  1649.080,   930.400],
  ["TopMetal1",  1724.680,   930.400],
  ["TopMetal1",  1800.280,   930.400],
  ["TopMetal1",  1875.880,   930.400],
  ["TopMetal1",  1951.480,   930.400],
  ["TopMetal1",  2027.080,   930.400],
  ["TopMetal1",  2102.680,   930.400],
  ["TopMetal1",    61.480,  1130.400],
  ["TopMetal1",   137.080,  1130.400],
  ["TopMetal1",   212.680,  1130.400],
  ["TopMetal1",   288.280,  1130.400],
  ["TopMetal1",   363.880,  1130.400],
  ["TopMetal1",   439.480,  1130.400],
  ["TopMetal1",   515.080,  1130.400],
  ["TopMetal1",   590.680,  1130.400],
  ["TopMetal1",   666.280,  1130.400],
  ["TopMetal1",   741.880,  1130.400],
  ["TopMetal1",   817.480,  1130.400],
  ["TopMetal1",   893.080,  1130.400],
  ["TopMetal1",   968.680,  1130.400],
  ["TopMetal1",  1044.280,  1130.400],
  ["TopMetal1",  1119.880,  1130.400],
  ["TopMetal1",  1195.480,  1130.400],
  ["TopMetal1",  1271.080,  1130.400],
  ["TopMetal1",  1346.680,  1130.400],
  ["TopMetal1",  1422.280,  1130.400],
  ["TopMetal1",  1497.880,  1130.400],
  ["TopMetal1",  1573.480,  1130.400],
  ["TopMetal1",  1649.080,  1130.400],
  ["TopMetal1",  1724.680,  1130.400],
  ["TopMetal1",  1800.280,  1130.400],
  ["TopMetal1",  1875.880,  1130.400],
  ["TopMetal1",  1951.480,  1130.400],
  ["TopMetal1",  2027.080,  1130.400],
  ["TopMetal1",  2102.680,  1130.400],
  ["TopMetal1",    61.480,  1330.400],
  ["TopMetal1",   137.080,  1330.400],
  ["TopMetal1",   212.680,  1330.400],
  ["TopMetal1",   288.280,  1330.400],
  ["TopMetal1",   363.880,  1330.400],
  ["TopMetal1",   439.480,  1330.400],
  ["TopMetal1",   515.080,  1330.400],
  ["TopMetal1",   590.680,  1330.400],
  ["TopMetal1",   666.280,  1330.400],
  ["TopMetal1",   741.880,  1330.400],
  ["TopMetal1",   817.480,  1330.400],
  ["TopMetal1",   893.080,  1330.400],
  ["TopMetal1",   968.680,  1330.400],
  ["TopMetal1",  1044.280,  1330.400],
  ["TopMetal1",  1119.880,  1330.400],
  ["TopMetal1",  1195.480,  1330.400],
  ["TopMetal1",  1271.080,  1330.400],
  ["TopMetal1",  1346.680,  1330.400],
  ["TopMetal1",  1422.280,  1330.400],
  ["TopMetal1",  1497.880,  1330.400],
  ["TopMetal1",  1573.480,  1330.400],
  ["TopMetal1",  1649.080,  1330.400],
  ["TopMetal1",  1724.680,  1330.400],
  ["TopMetal1",  1800.280,  1330.400],
  ["TopMetal1",  1875.880,  1330.400],
  ["TopMetal1",  1951.480,  1330.400],
  ["TopMetal1",  2027.080,  1330.400],
  ["TopMetal1",  2102.680,  1330.400],
]
# VSS: 203 points, chip straps at y = 30.400, 230.400, 430.400, 630.400, 830.400, 1030.400, 1230.400
sources.VSS = [
  ["TopMetal1",    23.680,    30.400],
  ["TopMetal1",    99.280,    30.400],
  ["TopMetal1",   174.880,    30.400],
  ["TopMetal1",   250.480,    30.400],
  ["TopMetal1",   326.080,    30.400],
  ["TopMetal1",   401.680,    30.400],
  ["TopMetal1",   477.280,    30.400],
  ["TopMetal1",   552.880,    30.400],
  ["TopMetal1",   628.480,    30.400],
  ["TopMetal1",   704.080,    30.400],
  ["TopMetal1",   779.680,    30.400],
  ["TopMetal1",   855.280,    30.400],
  ["TopMetal1",   930.880,    30.400],
  ["TopMetal1",  1006.480,    30.400],
  ["TopMetal1",  1082.080,    30.400],
  ["TopMetal1",  1157.680,    30.400],
  ["TopMetal1",  1233.280,    30.400],
  ["TopMetal1",  1308.880,    30.400],
  ["TopMetal1",  1384.480,    30.400],
  ["TopMetal1",  1460.080,    30.400],
  ["TopMetal1",  1535.680,    30.400],
  ["TopMetal1",  1611.280,    30.400],
  ["TopMetal1",  1686.880,    30.400],
  ["TopMetal1",  1762.480,    30.400],
  ["TopMetal1",  1838.080,    30.400],
  ["TopMetal1",  1913.680,    30.400],
  ["TopMetal1",  1989.280,    30.400],
  ["TopMetal1",  2064.880,    30.400],
  ["TopMetal1",  2140.480,    30.400],
  ["TopMetal1",    23.680,   230.400],
  ["TopMetal1",    99.280,   230.400],
  ["TopMetal1",   174.880,   230.400],
  ["TopMetal1",   250.480,   230.400],
  ["TopMetal1",   326.080,   230.400],
  ["TopMetal1",   401.680,   230.400],
  ["TopMetal1",   477.280,   230.400],
  ["TopMetal1",   552.880,   230.400],
  ["TopMetal1",   628.480,   230.400],
  ["TopMetal1",   704.080,   230.400],
  ["TopMetal1",   779.680,   230.400],
  ["TopMetal1",   855.280,   230.400],
  ["TopMetal1",   930.880,   230.400],
  ["TopMetal1",  1006.480,   230.400],
  ["TopMetal1",  1082.080,   230.400],
  ["TopMetal1",  1157.680,   230.400],
  ["TopMetal1",  1233.280,   230.400],
  ["TopMetal1",  1308.880,   230.400],
  ["TopMetal1",  1384.480,   230.400],
  ["TopMetal1",  1460.080,   230.400],
  ["TopMetal1",  1535.680,   230.400],
  ["TopMetal1",  1611.280,   230.400],
  ["TopMetal1",  1686.880,   230.400],
  ["TopMetal1",  1762.480,   230.400],
  ["TopMetal1",  1838.080,   230.400],
  ["TopMetal1",  1913.680,   230.400],
  ["TopMetal1",  1989.280,   230.400],
  ["TopMetal1",  2064.880,   230.400],
  ["TopMetal1",  2140.480,   230.400],
  ["TopMetal1",    23.680,   430.400],
  ["TopMetal1",    99.280,   430.400],
  ["TopMetal1",   174.880,   430.400],
  ["TopMetal1",   250.480,   430.400],
  ["TopMetal1",   326.080,   430.400],
  ["TopMetal1",   401.680,   430.400],
  ["TopMetal1",   477.280,   430.400],
  ["TopMetal1",   552.880,   430.400],
  ["TopMetal1",   628.480,   430.400],
  ["TopMetal1",   704.080,   430.400],
  ["TopMetal1",   779.680,   430.400],
  ["TopMetal1",   855.280,   430.400],
  ["TopMetal1",   930.880,   430.400],
  ["TopMetal1",  1006.480,   430.400],
  ["TopMetal1",  1082.080,   430.400],
  ["TopMetal1",  1157.680,   430.400],
  ["TopMetal1",  1233.280,   430.400],
  ["TopMetal1",  1308.880,   430.400],
  ["TopMetal1",  1384.480,   430.400],
  ["TopMetal1",  1460.080,   430.400],
  ["TopMetal1",  1535.680,   430.400],
  ["TopMetal1",  1611.280,   430.400],
  ["TopMetal1",  1686.880,   430.400],
  ["TopMetal1",  1762.480,   430.400],
  ["TopMetal1",  1838.080,   430.400],
  ["TopMetal1",  1913.680,   430.400],
  ["TopMetal1",  1989.280,   430.400],
  ["TopMetal1",  2064.880,   430.400],
  ["TopMetal1",  2140.480,   430.400],
  ["TopMetal1",    23.680,   630.400],
  ["TopMetal1",    99.280,   630.400],
  ["TopMetal1",   174.880,   630.400],
  ["TopMetal1",   250.480,   630.400],
  ["TopMetal1",   326.080,   630.400],
  ["TopMetal1",   401.680,   630.400],
  ["TopMetal1",   477.280,   630.400],
  ["TopMetal1",   552.880,   630.400],
  ["TopMetal1",   628.480,   630.400],
  ["TopMetal1",   704.080,   630.400],
  ["TopMetal1",   779.680,   630.400],
  ["TopMetal1",   855.280,   630.400],
  ["TopMetal1",   930.880,   630.400],
  ["TopMetal1",  1006.480,   630.400],
  ["TopMetal1",  1082.080,   630.400],
  ["TopMetal1",  1157.680,   630.400],
  ["TopMetal1",  1233.280,   630.400],
  ["TopMetal1",  1308.880,   630.400],
  ["TopMetal1",  1384.480,   630.400],
  ["TopMetal1",  1460.080,   630.400],
  ["TopMetal1",  1535.680,   630.400],
  ["TopMetal1",  1611.280,   630.400],
  ["TopMetal1",  1686.880,   630.400],
  ["TopMetal1",  1762.480,   630.400],
  ["TopMetal1",  1838.080,   630.400],
  ["TopMetal1",  1913.680,   630.400],
  ["TopMetal1",  1989.280,   630.400],
  ["TopMetal1",  2064.880,   630.400],
  ["TopMetal1",  2140.480,   630.400],
  ["TopMetal1",    23.680,   830.400],
  ["TopMetal1",    99.280,   830.400],
  ["TopMetal1",   174.880,   830.400],
  ["TopMetal1",   250.480,   830.400],
  ["TopMetal1",   326.080,   830.400],
  ["TopMetal1",   401.680,   830.400],
  ["TopMetal1",   477.280,   830.400],
  ["TopMetal1",   552.880,   830.400],
  ["TopMetal1",   628.480,   830.400],
  ["TopMetal1",   704.080,   830.400],
  ["TopMetal1",   779.680,   830.400],
  ["TopMetal1",   855.280,   830.400],
  ["TopMetal1",   930.880,   830.400],
  ["TopMetal1",  1006.480,   830.400],
  ["TopMetal1",  1082.080,   830.400],
  ["TopMetal1",  1157.680,   830.400],
  ["TopMetal1",  1233.280,   830.400],
  ["TopMetal1",  1308.880,   830.400],
  ["TopMetal1",  1384.480,   830.400],
  ["TopMetal1",  1460.080,   830.400],
  ["TopMetal1",  1535.680,   830.400],
  ["TopMetal1",  1611.280,   830.400],
  ["TopMetal1",  1686.880,   830.400],
  ["TopMetal1",  1762.480,   830.400],
  ["TopMetal1",  1838.080,   830.400],
  ["TopMetal1",  1913.680,   830.400],
  ["TopMetal1",  1989.280,   830.400],
  ["TopMetal1",  2064.880,   830.400],
  ["TopMetal1",  2140.480,   830.400],
  ["TopMetal1",    23.680,  1030.400],
  ["TopMetal1",    99.280,  1030.400],
  ["TopMetal1",   174.880,  1030.400],
  ["TopMetal1",   250.480,  1030.400],
  ["TopMetal1",   326.080,  1030.400],
  ["TopMetal1",   401.680,  1030.400],
  ["TopMetal1",   477.280,  1030.400],
  ["TopMetal1",   552.880,  1030.400],
  ["TopMetal1",   628.480,  1030.400],
  ["TopMetal1",   704.080,  1030.400],
  ["TopMetal1",   779.680,  1030.400],
  ["TopMetal1",   855.280,  1030.400],
  ["TopMetal1",   930.880,  1030.400],
  ["TopMetal1",  1006.480,  1030.400],
  ["TopMetal1",  1082.080,  1030.400],
  ["TopMetal1",  1157.680,  1030.400],
  ["TopMetal1",  1233.280,  1030.400],
  ["TopMetal1",  1308.880,  1030.400],
  ["TopMetal1",  1384.480,  1030.400],
  ["TopMetal1",  1460.080,  1030.400],
  ["TopMetal1",  1535.680,  1030.400],
  ["TopMetal1",  1611.280,  1030.400],
  ["TopMetal1",  1686.880,  1030.400],
  ["TopMetal1",  1762.480,  1030.400],
  ["TopMetal1",  1838.080,  1030.400],
  ["TopMetal1",  1913.680,  1030.400],
  ["TopMetal1",  1989.280,  1030.400],
  ["TopMetal1",  2064.880,  1030.400],
  ["TopMetal1",  2140.480,  1030.400],
  ["TopMetal1",    23.680,  1230.400],
  ["TopMetal1",    99.280,  1230.400],
  ["TopMetal1",   174.880,  1230.400],
  ["TopMetal1",   250.480,  1230.400],
  ["TopMetal1",   326.080,  1230.400],
  ["TopMetal1",   401.680,  1230.400],
  ["TopMetal1",   477.280,  1230.400],
  ["TopMetal1",   552.880,  1230.400],
  ["TopMetal1",   628.480,  1230.400],
  ["TopMetal1",   704.080,  1230.400],
  ["TopMetal1",   779.680,  1230.400],
  ["TopMetal1",   855.280,  1230.400],
  ["TopMetal1",   930.880,  1230.400],
  ["TopMetal1",  1006.480,  1230.400],
  ["TopMetal1",  1082.080,  1230.400],
  ["TopMetal1",  1157.680,  1230.400],
  ["TopMetal1",  1233.280,  1230.400],
  ["TopMetal1",  1308.880,  1230.400],
  ["TopMetal1",  1384.480,  1230.400],
  ["TopMetal1",  1460.080,  1230.400],
  ["TopMetal1",  1535.680,  1230.400],
  ["TopMetal1",  1611.280,  1230.400],
  ["TopMetal1",  1686.880,  1230.400],
  ["TopMetal1",  1762.480,  1230.400],
  ["TopMetal1",  1838.080,  1230.400],
  ["TopMetal1",  1913.680,  1230.400],
  ["TopMetal1",  1989.280,  1230.400],
  ["TopMetal1",  2064.880,  1230.400],
  ["TopMetal1",  2140.480,  1230.400],
]
