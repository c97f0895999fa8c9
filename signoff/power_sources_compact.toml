# ----------------------------------------------------------------------------
# power_sources_compact.toml
# Supply feed points of the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

# Written by scripts/feed_points.py from 1_floorplan.def. The chip's
# TopMetal2 straps are 10 um wide at a pitch of 200 um per net, and
# each joins the TopMetal1 straps of its net where they cross.

[power]
# VDD: 170 points, chip straps at y = 209.610, 409.610, 609.610, 809.610, 1009.610, 1209.610
sources.VDD = [
  ["TopMetal1",    61.480,   209.610],
  ["TopMetal1",   137.080,   209.610],
  ["TopMetal1",   212.680,   209.610],
  ["TopMetal1",   288.280,   209.610],
  ["TopMetal1",   363.880,   209.610],
  ["TopMetal1",   439.480,   209.610],
  ["TopMetal1",   515.080,   209.610],
  ["TopMetal1",   590.680,   209.610],
  ["TopMetal1",   666.280,   209.610],
  ["TopMetal1",   741.880,   209.610],
  ["TopMetal1",   817.480,   209.610],
  ["TopMetal1",   893.080,   209.610],
  ["TopMetal1",   968.680,   209.610],
  ["TopMetal1",  1044.280,   209.610],
  ["TopMetal1",  1119.880,   209.610],
  ["TopMetal1",  1195.480,   209.610],
  ["TopMetal1",  1271.080,   209.610],
  ["TopMetal1",  1346.680,   209.610],
  ["TopMetal1",  1422.280,   209.610],
  ["TopMetal1",  1497.880,   209.610],
  ["TopMetal1",  1573.480,   209.610],
  ["TopMetal1",  1649.080,   209.610],
  ["TopMetal1",  1724.680,   209.610],
  ["TopMetal1",  1800.280,   209.610],
  ["TopMetal1",  1875.880,   209.610],
  ["TopMetal1",  1951.480,   209.610],
  ["TopMetal1",  2027.080,   209.610],
  ["TopMetal1",  2102.680,   209.610],
  ["TopMetal1",    61.480,   409.610],
  ["TopMetal1",   137.080,   409.610],
  ["TopMetal1",   212.680,   409.610],
  ["TopMetal1",   288.280,   409.610],
  ["TopMetal1",   363.880,   409.610],
  ["TopMetal1",   439.480,   409.610],
  ["TopMetal1",   515.080,   409.610],
  ["TopMetal1",   590.680,   409.610],
  ["TopMetal1",   666.280,   409.610],
  ["TopMetal1",   741.880,   409.610],
  ["TopMetal1",   817.480,   409.610],
  ["TopMetal1",   893.080,   409.610],
  ["TopMetal1",   968.680,   409.610],
  ["TopMetal1",  1044.280,   409.610],
  ["TopMetal1",  1119.880,   409.610],
  ["TopMetal1",  1195.480,   409.610],
  ["TopMetal1",  1271.080,   409.610],
  ["TopMetal1",  1346.680,   409.610],
  ["TopMetal1",  1422.280,   409.610],
  ["TopMetal1",  1497.880,   409.610],
  ["TopMetal1",  1573.480,   409.610],
  ["TopMetal1",  1649.080,   409.610],
  ["TopMetal1",  1724.680,   409.610],
  ["TopMetal1",  1800.280,   409.610],
  ["TopMetal1",  1875.880,   409.610],
  ["TopMetal1",  1951.480,   409.610],
  ["TopMetal1",  2027.080,   409.610],
  ["TopMetal1",  2102.680,   409.610],
  ["TopMetal1",    61.480,   609.610],
  ["TopMetal1",   137.080,   609.610],
  ["TopMetal1",   212.680,   609.610],
  ["TopMetal1",   288.280,   609.610],
  ["TopMetal1",   363.880,   609.610],
  ["TopMetal1",   439.480,   609.610],
  ["TopMetal1",   515.080,   609.610],
  ["TopMetal1",   590.680,   609.610],
  ["TopMetal1",   666.280,   609.610],
  ["TopMetal1",   741.880,   609.610],
  ["TopMetal1",   817.480,   609.610],
  ["TopMetal1",   893.080,   609.610],
  ["TopMetal1",   968.680,   609.610],
  ["TopMetal1",  1044.280,   609.610],
  ["TopMetal1",  1119.880,   609.610],
  ["TopMetal1",  1195.480,   609.610],
  ["TopMetal1",  1271.080,   609.610],
  ["TopMetal1",  1346.680,   609.610],
  ["TopMetal1",  1422.280,   609.610],
  ["TopMetal1",  1497.880,   609.610],
  ["TopMetal1",  1573.480,   609.610],
  ["TopMetal1",  1649.080,   609.610],
  ["TopMetal1",  1724.680,   609.610],
  ["TopMetal1",  1800.280,   609.610],
  ["TopMetal1",  1875.880,   609.610],
  ["TopMetal1",  1951.480,   609.610],
  ["TopMetal1",  2027.080,   609.610],
  ["TopMetal1",  2102.680,   609.610],
  ["TopMetal1",  2149.220,   609.610],
  ["TopMetal1",    61.480,   809.610],
  ["TopMetal1",   137.080,   809.610],
  ["TopMetal1",   212.680,   809.610],
  ["TopMetal1",   288.280,   809.610],
  ["TopMetal1",   363.880,   809.610],
  ["TopMetal1",   439.480,   809.610],
  ["TopMetal1",   515.080,   809.610],
  ["TopMetal1",   590.680,   809.610],
  ["TopMetal1",   666.280,   809.610],
  ["TopMetal1",   741.880,   809.610],
  ["TopMetal1",   817.480,   809.610],
  ["TopMetal1",   893.080,   809.610],
  ["TopMetal1",   968.680,   809.610],
  ["TopMetal1",  1044.280,   809.610],
  ["TopMetal1",  1119.880,   809.610],
  ["TopMetal1",  1195.480,   809.610],
  ["TopMetal1",  1271.080,   809.610],
  ["TopMetal1",  1346.680,   809.610],
  ["TopMetal1",  1422.280,   809.610],
  ["TopMetal1",  1497.880,   809.610],
  ["TopMetal1",  1573.480,   809.610],
  ["TopMetal1",  1649.080,   809.610],
  ["TopMetal1",  1724.680,   809.610],
  ["TopMetal1",  1800.280,   809.610],
  ["TopMetal1",  1875.880,   809.610],
  ["TopMetal1",  1951.480,   809.610],
  ["TopMetal1",  2027.080,   809.610],
  ["TopMetal1",  2102.680,   809.610],
  ["TopMetal1",  2149.220,   809.610],
  ["TopMetal1",    61.480,  1009.610],
  ["TopMetal1",   137.080,  1009.610],
  ["TopMetal1",   212.680,  1009.610],
  ["TopMetal1",   288.280,  1009.610],
  ["TopMetal1",   363.880,  1009.610],
  ["TopMetal1",   439.480,  1009.610],
  ["TopMetal1",   515.080,  1009.610],
  ["TopMetal1",   590.680,  1009.610],
  ["TopMetal1",   666.280,  1009.610],
  ["TopMetal1",   741.880,  1009.610],
  ["TopMetal1",   817.480,  1009.610],
  ["TopMetal1",   893.080,  1009.610],
  ["TopMetal1",   968.680,  1009.610],
  ["TopMetal1",  1044.280,  1009.610],
  ["TopMetal1",  1119.880,  1009.610],
  ["TopMetal1",  1195.480,  1009.610],
  ["TopMetal1",  1271.080,  1009.610],
  ["TopMetal1",  1346.680,  1009.610],
  ["TopMetal1",  1422.280,  1009.610],
  ["TopMetal1",  1497.880,  1009.610],
  ["TopMetal1",  1573.480,  1009.610],
  ["TopMetal1",  1649.080,  1009.610],
  ["TopMetal1",  1724.680,  1009.610],
  ["TopMetal1",  1800.280,  1009.610],
  ["TopMetal1",  1875.880,  1009.610],
  ["TopMetal1",  1951.480,  1009.610],
  ["TopMetal1",  2027.080,  1009.610],
  ["TopMetal1",  2102.680,  1009.610],
  ["TopMetal1",    61.480,  1209.610],
  ["TopMetal1",   137.080,  1209.610],
  ["TopMetal1",   212.680,  1209.610],
  ["TopMetal1",   288.280,  1209.610],
  ["TopMetal1",   363.880,  1209.610],
  ["TopMetal1",   439.480,  1209.610],
  ["TopMetal1",   515.080,  1209.610],
  ["TopMetal1",   590.680,  1209.610],
  ["TopMetal1",   666.280,  1209.610],
  ["TopMetal1",   741.880,  1209.610],
  ["TopMetal1",   817.480,  1209.610],
  ["TopMetal1",   893.080,  1209.610],
  ["TopMetal1",   968.680,  1209.610],
  ["TopMetal1",  1044.280,  1209.610],
  ["TopMetal1",  1119.880,  1209.610],
  ["TopMetal1",  1195.480,  1209.610],
  ["TopMetal1",  1271.080,  1209.610],
  ["TopMetal1",  1346.680,  1209.610],
  ["TopMetal1",  1422.280,  1209.610],
  ["TopMetal1",  1497.880,  1209.610],
  ["TopMetal1",  1573.480,  1209.610],
  ["TopMetal1",  1649.080,  1209.610],
  ["TopMetal1",  1724.680,  1209.610],
  ["TopMetal1",  1800.280,  1209.610],
  ["TopMetal1",  1875.880,  1209.610],
  ["TopMetal1",  1951.480,  1209.610],
  ["TopMetal1",  2027.080,  1209.610],
  ["TopMetal1",  2102.680,  1209.610],
]
# VSS: 174 points, chip straps at y = 109.610, 309.610, 509.610, 709.610, 909.610, 1109.610
sources.VSS = [
  ["TopMetal1",    23.680,   109.610],
  ["TopMetal1",    99.280,   109.610],
  ["TopMetal1",   174.880,   109.610],
  ["TopMetal1",   250.480,   109.610],
  ["TopMetal1",   326.080,   109.610],
  ["TopMetal1",   401.680,   109.610],
  ["TopMetal1",   477.280,   109.610],
  ["TopMetal1",   552.880,   109.610],
  ["TopMetal1",   628.480,   109.610],
  ["TopMetal1",   704.080,   109.610],
  ["TopMetal1",   779.680,   109.610],
  ["TopMetal1",   855.280,   109.610],
  ["TopMetal1",   930.880,   109.610],
  ["TopMetal1",  1006.480,   109.610],
  ["TopMetal1",  1082.080,   109.610],
  ["TopMetal1",  1157.680,   109.610],
  ["TopMetal1",  1233.280,   109.610],
  ["TopMetal1",  1308.880,   109.610],
  ["TopMetal1",  1384.480,   109.610],
  ["TopMetal1",  1460.080,   109.610],
  ["TopMetal1",  1535.680,   109.610],
  ["TopMetal1",  1611.280,   109.610],
  ["TopMetal1",  1686.880,   109.610],
  ["TopMetal1",  1762.480,   109.610],
  ["TopMetal1",  1838.080,   109.610],
  ["TopMetal1",  1913.680,   109.610],
  ["TopMetal1",  1989.280,   109.610],
  ["TopMetal1",  2064.880,   109.610],
  ["TopMetal1",  2140.480,   109.610],
  ["TopMetal1",    23.680,   309.610],
  ["TopMetal1",    99.280,   309.610],
  ["TopMetal1",   174.880,   309.610],
  ["TopMetal1",   250.480,   309.610],
  ["TopMetal1",   326.080,   309.610],
  ["TopMetal1",   401.680,   309.610],
  ["TopMetal1",   477.280,   309.610],
  ["TopMetal1",   552.880,   309.610],
  ["TopMetal1",   628.480,   309.610],
  ["TopMetal1",   704.080,   309.610],
  ["TopMetal1",   779.680,   309.610],
  ["TopMetal1",   855.280,   309.610],
  ["TopMetal1",   930.880,   309.610],
  ["TopMetal1",  1006.480,   309.610],
  ["TopMetal1",  1082.080,   309.610],
  ["TopMetal1",  1157.680,   309.610],
  ["TopMetal1",  1233.280,   309.610],
  ["TopMetal1",  1308.880,   309.610],
  ["TopMetal1",  1384.480,   309.610],
  ["TopMetal1",  1460.080,   309.610],
  ["TopMetal1",  1535.680,   309.610],
  ["TopMetal1",  1611.280,   309.610],
  ["TopMetal1",  1686.880,   309.610],
  ["TopMetal1",  1762.480,   309.610],
  ["TopMetal1",  1838.080,   309.610],
  ["TopMetal1",  1913.680,   309.610],
  ["TopMetal1",  1989.280,   309.610],
  ["TopMetal1",  2064.880,   309.610],
  ["TopMetal1",  2140.480,   309.610],
  ["TopMetal1",    23.680,   509.610],
  ["TopMetal1",    99.280,   509.610],
  ["TopMetal1",   174.880,   509.610],
  ["TopMetal1",   250.480,   509.610],
  ["TopMetal1",   326.080,   509.610],
  ["TopMetal1",   401.680,   509.610],
  ["TopMetal1",   477.280,   509.610],
  ["TopMetal1",   552.880,   509.610],
  ["TopMetal1",   628.480,   509.610],
  ["TopMetal1",   704.080,   509.610],
  ["TopMetal1",   779.680,   509.610],
  ["TopMetal1",   855.280,   509.610],
  ["TopMetal1",   930.880,   509.610],
  ["TopMetal1",  1006.480,   509.610],
  ["TopMetal1",  1082.080,   509.610],
  ["TopMetal1",  1157.680,   509.610],
  ["TopMetal1",  1233.280,   509.610],
  ["TopMetal1",  1308.880,   509.610],
  ["TopMetal1",  1384.480,   509.610],
  ["TopMetal1",  1460.080,   509.610],
  ["TopMetal1",  1535.680,   509.610],
  ["TopMetal1",  1611.280,   509.610],
  ["TopMetal1",  1686.880,   509.610],
  ["TopMetal1",  1762.480,   509.610],
  ["TopMetal1",  1838.080,   509.610],
  ["TopMetal1",  1913.680,   509.610],
  ["TopMetal1",  1989.280,   509.610],
  ["TopMetal1",  2064.880,   509.610],
  ["TopMetal1",  2140.480,   509.610],
  ["TopMetal1",    23.680,   709.610],
  ["TopMetal1",    99.280,   709.610],
  ["TopMetal1",   174.880,   709.610],
  ["TopMetal1",   250.480,   709.610],
  ["TopMetal1",   326.080,   709.610],
  ["TopMetal1",   401.680,   709.610],
  ["TopMetal1",   477.280,   709.610],
  ["TopMetal1",   552.880,   709.610],
  ["TopMetal1",   628.480,   709.610],
  ["TopMetal1",   704.080,   709.610],
  ["TopMetal1",   779.680,   709.610],
  ["TopMetal1",   855.280,   709.610],
  ["TopMetal1",   930.880,   709.610],
  ["TopMetal1",  1006.480,   709.610],
  ["TopMetal1",  1082.080,   709.610],
  ["TopMetal1",  1157.680,   709.610],
  ["TopMetal1",  1233.280,   709.610],
  ["TopMetal1",  1308.880,   709.610],
  ["TopMetal1",  1384.480,   709.610],
  ["TopMetal1",  1460.080,   709.610],
  ["TopMetal1",  1535.680,   709.610],
  ["TopMetal1",  1611.280,   709.610],
  ["TopMetal1",  1686.880,   709.610],
  ["TopMetal1",  1762.480,   709.610],
  ["TopMetal1",  1838.080,   709.610],
  ["TopMetal1",  1913.680,   709.610],
  ["TopMetal1",  1989.280,   709.610],
  ["TopMetal1",  2064.880,   709.610],
  ["TopMetal1",  2140.480,   709.610],
  ["TopMetal1",    23.680,   909.610],
  ["TopMetal1",    99.280,   909.610],
  ["TopMetal1",   174.880,   909.610],
  ["TopMetal1",   250.480,   909.610],
  ["TopMetal1",   326.080,   909.610],
  ["TopMetal1",   401.680,   909.610],
  ["TopMetal1",   477.280,   909.610],
  ["TopMetal1",   552.880,   909.610],
  ["TopMetal1",   628.480,   909.610],
  ["TopMetal1",   704.080,   909.610],
  ["TopMetal1",   779.680,   909.610],
  ["TopMetal1",   855.280,   909.610],
  ["TopMetal1",   930.880,   909.610],
  ["TopMetal1",  1006.480,   909.610],
  ["TopMetal1",  1082.080,   909.610],
  ["TopMetal1",  1157.680,   909.610],
  ["TopMetal1",  1233.280,   909.610],
  ["TopMetal1",  1308.880,   909.610],
  ["TopMetal1",  1384.480,   909.610],
  ["TopMetal1",  1460.080,   909.610],
  ["TopMetal1",  1535.680,   909.610],
  ["TopMetal1",  1611.280,   909.610],
  ["TopMetal1",  1686.880,   909.610],
  ["TopMetal1",  1762.480,   909.610],
  ["TopMetal1",  1838.080,   909.610],
  ["TopMetal1",  1913.680,   909.610],
  ["TopMetal1",  1989.280,   909.610],
  ["TopMetal1",  2064.880,   909.610],
  ["TopMetal1",  2140.480,   909.610],
  ["TopMetal1",    23.680,  1109.610],
  ["TopMetal1",    99.280,  1109.610],
  ["TopMetal1",   174.880,  1109.610],
  ["TopMetal1",   250.480,  1109.610],
  ["TopMetal1",   326.080,  1109.610],
  ["TopMetal1",   401.680,  1109.610],
  ["TopMetal1",   477.280,  1109.610],
  ["TopMetal1",   552.880,  1109.610],
  ["TopMetal1",   628.480,  1109.610],
  ["TopMetal1",   704.080,  1109.610],
  ["TopMetal1",   779.680,  1109.610],
  ["TopMetal1",   855.280,  1109.610],
  ["TopMetal1",   930.880,  1109.610],
  ["TopMetal1",  1006.480,  1109.610],
  ["TopMetal1",  1082.080,  1109.610],
  ["TopMetal1",  1157.680,  1109.610],
  ["TopMetal1",  1233.280,  1109.610],
  ["TopMetal1",  1308.880,  1109.610],
  ["TopMetal1",  1384.480,  1109.610],
  ["TopMetal1",  1460.080,  1109.610],
  ["TopMetal1",  1535.680,  1109.610],
  ["TopMetal1",  1611.280,  1109.610],
  ["TopMetal1",  1686.880,  1109.610],
  ["TopMetal1",  1762.480,  1109.610],
  ["TopMetal1",  1838.080,  1109.610],
  ["TopMetal1",  1913.680,  1109.610],
  ["TopMetal1",  1989.280,  1109.610],
  ["TopMetal1",  2064.880,  1109.610],
  ["TopMetal1",  2140.480,  1109.610],
]
