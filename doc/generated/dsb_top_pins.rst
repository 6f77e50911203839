.. Made by scripts/pin_table.py through make pin-table, which overwrites edits.
   DEF build/dsb_top/final.def, sha256 b880e9346a059a2c4527e5defe174de76a4185bbf2b03579f33d0ca9c6f04f38
   LEF build/dsb_top/views/dsb_top.lef, whose pins match the DEF

The layout holds 119 signal pins and 2 supply nets on a die of 2780.64 x
2347.38 um. Coordinates are the centres of the pin shapes in um from the lower
left corner, and sizes are width x height in um.

The west edge holds the 38 signal pins below, from south to north.

==================== ========= ====== ==== ====== ===========
Pin                  Direction Layer  X    Y      Size
==================== ========= ====== ==== ====== ===========
``clk``              in        Metal3 1.44 47.46  2.88 x 0.40
``rst_n``            in        Metal3 0.36 69.72  0.72 x 0.20
``s_axis_tlast``     in        Metal3 0.36 70.56  0.72 x 0.20
``s_axis_tvalid``    in        Metal3 0.36 440.16 0.72 x 0.20
``s_axis_tuser``     in        Metal3 0.36 441.00 0.72 x 0.20
``s_axis_tready``    out       Metal3 0.36 441.84 0.72 x 0.20
``s_axis_tdata[9]``  in        Metal3 0.36 442.68 0.72 x 0.20
``s_axis_tdata[8]``  in        Metal3 0.36 443.52 0.72 x 0.20
``s_axis_tdata[7]``  in        Metal3 0.36 444.36 0.72 x 0.20
``s_axis_tdata[6]``  in        Metal3 0.36 445.20 0.72 x 0.20
``s_axis_tdata[5]``  in        Metal3 0.36 446.04 0.72 x 0.20
``s_axis_tdata[4]``  in        Metal3 0.36 446.88 0.72 x 0.20
``s_axis_tdata[3]``  in        Metal3 0.36 447.72 0.72 x 0.20
``s_axis_tdata[31]`` in        Metal3 0.36 448.56 0.72 x 0.20
``s_axis_tdata[30]`` in        Metal3 0.36 449.40 0.72 x 0.20
``s_axis_tdata[2]``  in        Metal3 0.36 450.24 0.72 x 0.20
``s_axis_tdata[29]`` in        Metal3 0.36 451.08 0.72 x 0.20
``s_axis_tdata[28]`` in        Metal3 0.36 451.92 0.72 x 0.20
``s_axis_tdata[27]`` in        Metal3 0.36 452.76 0.72 x 0.20
``s_axis_tdata[26]`` in        Metal3 0.36 453.60 0.72 x 0.20
``s_axis_tdata[25]`` in        Metal3 0.36 454.44 0.72 x 0.20
``s_axis_tdata[24]`` in        Metal3 0.36 455.28 0.72 x 0.20
``s_axis_tdata[23]`` in        Metal3 0.36 456.12 0.72 x 0.20
``s_axis_tdata[22]`` in        Metal3 0.36 456.96 0.72 x 0.20
``s_axis_tdata[21]`` in        Metal3 0.36 457.80 0.72 x 0.20
``s_axis_tdata[20]`` in        Metal3 0.36 458.64 0.72 x 0.20
``s_axis_tdata[1]``  in        Metal3 0.36 459.48 0.72 x 0.20
``s_axis_tdata[19]`` in        Metal3 0.36 460.32 0.72 x 0.20
``s_axis_tdata[18]`` in        Metal3 0.36 461.16 0.72 x 0.20
``s_axis_tdata[17]`` in        Metal3 0.36 462.00 0.72 x 0.20
``s_axis_tdata[16]`` in        Metal3 0.36 462.84 0.72 x 0.20
``s_axis_tdata[15]`` in        Metal3 0.36 463.68 0.72 x 0.20
``s_axis_tdata[14]`` in        Metal3 0.36 464.52 0.72 x 0.20
``s_axis_tdata[13]`` in        Metal3 0.36 465.36 0.72 x 0.20
``s_axis_tdata[12]`` in        Metal3 0.36 466.20 0.72 x 0.20
``s_axis_tdata[11]`` in        Metal3 0.36 467.04 0.72 x 0.20
``s_axis_tdata[10]`` in        Metal3 0.36 467.88 0.72 x 0.20
``s_axis_tdata[0]``  in        Metal3 0.36 468.72 0.72 x 0.20
==================== ========= ====== ==== ====== ===========

The south edge holds the 47 signal pins below, from west to east.

================ ========= ====== ======= ==== ===========
Pin              Direction Layer  X       Y    Size
================ ========= ====== ======= ==== ===========
``scan_in[0]``   in        Metal4 1350.72 0.36 0.20 x 0.72
``scan_in[10]``  in        Metal4 1351.68 0.36 0.20 x 0.72
``scan_in[11]``  in        Metal4 1352.64 0.36 0.20 x 0.72
``scan_in[1]``   in        Metal4 1353.60 0.36 0.20 x 0.72
``scan_in[2]``   in        Metal4 1354.56 0.36 0.20 x 0.72
``scan_in[3]``   in        Metal4 1355.52 0.36 0.20 x 0.72
``scan_in[8]``   in        Metal4 1356.48 0.36 0.20 x 0.72
``scan_in[9]``   in        Metal4 1357.44 0.36 0.20 x 0.72
``scan_out[0]``  out       Metal4 1358.40 0.36 0.20 x 0.72
``scan_out[10]`` out       Metal4 1359.36 0.36 0.20 x 0.72
``scan_out[11]`` out       Metal4 1360.32 0.36 0.20 x 0.72
``scan_out[1]``  out       Metal4 1361.28 0.36 0.20 x 0.72
``scan_out[2]``  out       Metal4 1362.24 0.36 0.20 x 0.72
``scan_out[3]``  out       Metal4 1363.20 0.36 0.20 x 0.72
``scan_out[8]``  out       Metal4 1364.16 0.36 0.20 x 0.72
``scan_out[9]``  out       Metal4 1365.12 0.36 0.20 x 0.72
``tdi``          in        Metal4 1366.08 0.36 0.20 x 0.72
``tms``          in        Metal4 1367.04 0.36 0.20 x 0.72
``trst_n``       in        Metal4 1368.00 0.36 0.20 x 0.72
``test_mode``    in        Metal4 1368.96 0.36 0.20 x 0.72
``tck``          in        Metal4 1369.92 0.36 0.20 x 0.72
``scan_in[18]``  in        Metal4 1370.88 0.36 0.20 x 0.72
``scan_out[17]`` out       Metal4 1371.84 0.36 0.20 x 0.72
``scan_out[18]`` out       Metal4 1372.80 0.36 0.20 x 0.72
``scan_in[16]``  in        Metal4 1373.76 0.36 0.20 x 0.72
``scan_in[19]``  in        Metal4 1374.72 0.36 0.20 x 0.72
``scan_in[17]``  in        Metal4 1375.68 0.36 0.20 x 0.72
``scan_en``      in        Metal4 1380.48 0.36 0.20 x 0.72
``scan_out[19]`` out       Metal4 1431.36 0.36 0.20 x 0.72
``scan_out[16]`` out       Metal4 1432.32 0.36 0.20 x 0.72
``scan_in[6]``   in        Metal4 1435.20 0.36 0.20 x 0.72
``scan_in[7]``   in        Metal4 1436.16 0.36 0.20 x 0.72
``scan_out[12]`` out       Metal4 1437.12 0.36 0.20 x 0.72
``scan_out[13]`` out       Metal4 1438.08 0.36 0.20 x 0.72
``scan_out[14]`` out       Metal4 1439.04 0.36 0.20 x 0.72
``scan_out[15]`` out       Metal4 1440.00 0.36 0.20 x 0.72
``scan_out[4]``  out       Metal4 1440.96 0.36 0.20 x 0.72
``scan_out[5]``  out       Metal4 1441.92 0.36 0.20 x 0.72
``scan_out[6]``  out       Metal4 1442.88 0.36 0.20 x 0.72
``scan_out[7]``  out       Metal4 1443.84 0.36 0.20 x 0.72
``tdo``          out       Metal4 1444.80 0.36 0.20 x 0.72
``scan_in[5]``   in        Metal4 1445.76 0.36 0.20 x 0.72
``scan_in[4]``   in        Metal4 1446.72 0.36 0.20 x 0.72
``scan_in[15]``  in        Metal4 1447.68 0.36 0.20 x 0.72
``scan_in[14]``  in        Metal4 1448.64 0.36 0.20 x 0.72
``scan_in[13]``  in        Metal4 1449.60 0.36 0.20 x 0.72
``scan_in[12]``  in        Metal4 1450.56 0.36 0.20 x 0.72
================ ========= ====== ======= ==== ===========

The east edge holds the 34 signal pins below, from south to north.

==================== ========= ====== ======= ======= ===========
Pin                  Direction Layer  X       Y       Size
==================== ========= ====== ======= ======= ===========
``m_axis_tvalid``    out       Metal3 2780.28 1150.80 0.72 x 0.20
``m_axis_tdata[17]`` out       Metal3 2780.28 1151.64 0.72 x 0.20
``m_axis_tdata[25]`` out       Metal3 2780.28 1152.48 0.72 x 0.20
``m_axis_tdata[0]``  out       Metal3 2780.28 1153.32 0.72 x 0.20
``m_axis_tdata[7]``  out       Metal3 2780.28 1154.16 0.72 x 0.20
``m_axis_tdata[5]``  out       Metal3 2780.28 1155.00 0.72 x 0.20
``m_axis_tdata[8]``  out       Metal3 2780.28 1155.84 0.72 x 0.20
``m_axis_tdata[10]`` out       Metal3 2780.28 1156.68 0.72 x 0.20
``m_axis_tdata[26]`` out       Metal3 2780.28 1157.52 0.72 x 0.20
``m_axis_tready``    in        Metal3 2780.28 1158.36 0.72 x 0.20
``m_axis_tdata[21]`` out       Metal3 2780.28 1161.72 0.72 x 0.20
``m_axis_tdata[1]``  out       Metal3 2780.28 1162.56 0.72 x 0.20
``m_axis_tdata[14]`` out       Metal3 2780.28 1163.40 0.72 x 0.20
``m_axis_tdata[9]``  out       Metal3 2780.28 1165.08 0.72 x 0.20
``m_axis_tdata[22]`` out       Metal3 2780.28 1165.92 0.72 x 0.20
``m_axis_tdata[20]`` out       Metal3 2780.28 1166.76 0.72 x 0.20
``m_axis_tdata[24]`` out       Metal3 2780.28 1171.80 0.72 x 0.20
``m_axis_tdata[30]`` out       Metal3 2780.28 1172.64 0.72 x 0.20
``m_axis_tdata[15]`` out       Metal3 2780.28 1176.00 0.72 x 0.20
``m_axis_tdata[16]`` out       Metal3 2780.28 1176.84 0.72 x 0.20
``m_axis_tdata[2]``  out       Metal3 2780.28 1177.68 0.72 x 0.20
``m_axis_tdata[12]`` out       Metal3 2780.28 1181.04 0.72 x 0.20
``m_axis_tdata[18]`` out       Metal3 2780.28 1184.40 0.72 x 0.20
``m_axis_tdata[29]`` out       Metal3 2780.28 1186.08 0.72 x 0.20
``m_axis_tdata[28]`` out       Metal3 2780.28 1186.92 0.72 x 0.20
``m_axis_tdata[23]`` out       Metal3 2780.28 1187.76 0.72 x 0.20
``m_axis_tdata[3]``  out       Metal3 2780.28 1188.60 0.72 x 0.20
``m_axis_tdata[27]`` out       Metal3 2780.28 1189.44 0.72 x 0.20
``m_axis_tdata[13]`` out       Metal3 2780.28 1190.28 0.72 x 0.20
``m_axis_tdata[19]`` out       Metal3 2780.28 1191.12 0.72 x 0.20
``m_axis_tdata[11]`` out       Metal3 2780.28 1191.96 0.72 x 0.20
``m_axis_tdata[31]`` out       Metal3 2780.28 1192.80 0.72 x 0.20
``m_axis_tdata[4]``  out       Metal3 2780.28 1193.64 0.72 x 0.20
``m_axis_tdata[6]``  out       Metal3 2780.28 1194.48 0.72 x 0.20
==================== ========= ====== ======= ======= ===========

The north edge holds no signal pin.

The supply nets have the shapes below on the die edges, grouped by edge and
size.

======= ===== ========= ============= ===== ===================================
Net     Edge  Layer     Size          Count Centres
======= ===== ========= ============= ===== ===================================
``VDD`` west  TopMetal2 2.00 x 20.00  11    y = 213.71 to 2213.71, every 200.00
``VDD`` south TopMetal2 30.00 x 30.00 3     x = 443.53, 1370.32, 2297.11
``VDD`` east  TopMetal2 2.00 x 20.00  11    y = 213.71 to 2213.71, every 200.00
``VDD`` north TopMetal2 30.00 x 30.00 3     x = 443.53, 1370.32, 2297.11
``VSS`` west  TopMetal2 2.00 x 20.00  12    y = 113.71 to 2313.71, every 200.00
``VSS`` south TopMetal2 30.00 x 30.00 3     x = 483.53, 1410.32, 2337.11
``VSS`` east  TopMetal2 2.00 x 20.00  12    y = 113.71 to 2313.71, every 200.00
``VSS`` north TopMetal2 30.00 x 30.00 3     x = 483.53, 1410.32, 2337.11
======= ===== ========= ============= ===== ===================================
