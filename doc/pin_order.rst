.. This file is generated. scripts/pin_order.tcl writes it from the pins stage database, after which
   no pin moves. Run it from the repository root with
   openroad -no_init -no_splash -exit scripts/pin_order.tcl
   and set CHECK_ODB to read another database.

Dwina-MUD pin order
===================

The die is 4994.680 x 690.880 um with its origin at the south-west corner, and the core spans x 10.120
to 4984.560 um and y 10.880 to 680.000 um. A position is the centre of the pin shape in um. Every signal
pin is a single rectangle on the die boundary, and the east edge carries supply pins only.

North edge
----------

74 pins from west to east, each 0.280 x 1.000 um (x by y).

===========================  ========  =====  =========
Pin                          x (um)    Layer  Direction
===========================  ========  =====  =========
``s_axis_sample_tvalid``     1060.990  met2   input
``s_axis_sample_tready``     1071.110  met2   output
``s_axis_sample_tlast``      1081.230  met2   input
``s_axis_sample_tuser``      1090.890  met2   input
``s_axis_sample_tdata[0]``   1101.010  met2   input
``s_axis_sample_tdata[1]``   1111.130  met2   input
``s_axis_sample_tdata[2]``   1121.250  met2   input
``s_axis_sample_tdata[3]``   1130.910  met2   input
``s_axis_sample_tdata[4]``   1141.030  met2   input
``s_axis_sample_tdata[5]``   1151.150  met2   input
``s_axis_sample_tdata[6]``   1161.270  met2   input
``s_axis_sample_tdata[7]``   1170.930  met2   input
``s_axis_sample_tdata[8]``   1181.050  met2   input
``s_axis_sample_tdata[9]``   1191.170  met2   input
``s_axis_sample_tdata[10]``  1201.290  met2   input
``s_axis_sample_tdata[11]``  1210.950  met2   input
``s_axis_sample_tdata[12]``  1221.070  met2   input
``s_axis_sample_tdata[13]``  1231.190  met2   input
``s_axis_sample_tdata[14]``  1241.310  met2   input
``s_axis_sample_tdata[15]``  1250.970  met2   input
``s_axis_sample_tdata[16]``  1261.090  met2   input
``s_axis_sample_tdata[17]``  1271.210  met2   input
``s_axis_sample_tdata[18]``  1281.330  met2   input
``s_axis_sample_tdata[19]``  1290.990  met2   input
``s_axis_sample_tdata[20]``  1301.110  met2   input
``s_axis_sample_tdata[21]``  1311.230  met2   input
``s_axis_sample_tdata[22]``  1320.890  met2   input
``s_axis_sample_tdata[23]``  1331.010  met2   input
``s_axis_sample_tdata[24]``  1341.130  met2   input
``s_axis_sample_tdata[25]``  1351.250  met2   input
``s_axis_sample_tdata[26]``  1360.910  met2   input
``s_axis_sample_tdata[27]``  1371.030  met2   input
``s_axis_sample_tdata[28]``  1381.150  met2   input
``s_axis_sample_tdata[29]``  1391.270  met2   input
``s_axis_sample_tdata[30]``  1400.930  met2   input
``s_axis_sample_tdata[31]``  1411.050  met2   input
``rst_n``                    2305.750  met2   input
``clk``                      2315.870  met2   input
``s_axis_tap_tvalid``        2410.630  met2   input
``s_axis_tap_tready``        2420.750  met2   output
``s_axis_tap_tlast``         2430.410  met2   input
``s_axis_tap_tuser``         2440.530  met2   input
``s_axis_tap_tdata[0]``      2450.650  met2   input
``s_axis_tap_tdata[1]``      2460.770  met2   input
``s_axis_tap_tdata[2]``      2470.430  met2   input
``s_axis_tap_tdata[3]``      2480.550  met2   input
``s_axis_tap_tdata[4]``      2490.670  met2   input
``s_axis_tap_tdata[5]``      2500.330  met2   input
``s_axis_tap_tdata[6]``      2510.450  met2   input
``s_axis_tap_tdata[7]``      2520.570  met2   input
``s_axis_tap_tdata[8]``      2530.690  met2   input
``s_axis_tap_tdata[9]``      2540.350  met2   input
``s_axis_tap_tdata[10]``     2550.470  met2   input
``s_axis_tap_tdata[11]``     2560.590  met2   input
``s_axis_tap_tdata[12]``     2570.710  met2   input
``s_axis_tap_tdata[13]``     2580.370  met2   input
``s_axis_tap_tdata[14]``     2590.490  met2   input
``s_axis_tap_tdata[15]``     2600.610  met2   input
``s_axis_tap_tdata[16]``     2610.730  met2   input
``s_axis_tap_tdata[17]``     2620.390  met2   input
``s_axis_tap_tdata[18]``     2630.510  met2   input
``s_axis_tap_tdata[19]``     2640.630  met2   input
``s_axis_tap_tdata[20]``     2650.750  met2   input
``s_axis_tap_tdata[21]``     2660.410  met2   input
``s_axis_tap_tdata[22]``     2670.530  met2   input
``s_axis_tap_tdata[23]``     2680.650  met2   input
``s_axis_tap_tdata[24]``     2690.770  met2   input
``s_axis_tap_tdata[25]``     2700.430  met2   input
``s_axis_tap_tdata[26]``     2710.550  met2   input
``s_axis_tap_tdata[27]``     2720.670  met2   input
``s_axis_tap_tdata[28]``     2730.330  met2   input
``s_axis_tap_tdata[29]``     2740.450  met2   input
``s_axis_tap_tdata[30]``     2750.570  met2   input
``s_axis_tap_tdata[31]``     2760.690  met2   input
===========================  ========  =====  =========

South edge
----------

41 pins from west to east, each 0.280 x 1.000 um (x by y).

===========================  ========  =====  =========
Pin                          x (um)    Layer  Direction
===========================  ========  =====  =========
``m_axis_symbol_tvalid``     4004.990  met2   output
``m_axis_symbol_tready``     4015.110  met2   input
``m_axis_symbol_tlast``      4024.770  met2   output
``m_axis_symbol_tuser[0]``   4034.890  met2   output
``m_axis_symbol_tuser[1]``   4045.010  met2   output
``m_axis_symbol_tuser[2]``   4054.670  met2   output
``m_axis_symbol_tuser[3]``   4064.790  met2   output
``m_axis_symbol_tuser[4]``   4074.910  met2   output
``m_axis_symbol_tuser[5]``   4085.030  met2   output
``m_axis_symbol_tdata[0]``   4094.690  met2   output
``m_axis_symbol_tdata[1]``   4104.810  met2   output
``m_axis_symbol_tdata[2]``   4114.930  met2   output
``m_axis_symbol_tdata[3]``   4125.050  met2   output
``m_axis_symbol_tdata[4]``   4134.710  met2   output
``m_axis_symbol_tdata[5]``   4144.830  met2   output
``m_axis_symbol_tdata[6]``   4154.950  met2   output
``m_axis_symbol_tdata[7]``   4165.070  met2   output
``m_axis_symbol_tdata[8]``   4174.730  met2   output
``m_axis_symbol_tdata[9]``   4184.850  met2   output
``m_axis_symbol_tdata[10]``  4194.970  met2   output
``m_axis_symbol_tdata[11]``  4205.090  met2   output
``m_axis_symbol_tdata[12]``  4214.750  met2   output
``m_axis_symbol_tdata[13]``  4224.870  met2   output
``m_axis_symbol_tdata[14]``  4234.990  met2   output
``m_axis_symbol_tdata[15]``  4245.110  met2   output
``m_axis_symbol_tdata[16]``  4254.770  met2   output
``m_axis_symbol_tdata[17]``  4264.890  met2   output
``m_axis_symbol_tdata[18]``  4275.010  met2   output
``m_axis_symbol_tdata[19]``  4284.670  met2   output
``m_axis_symbol_tdata[20]``  4294.790  met2   output
``m_axis_symbol_tdata[21]``  4304.910  met2   output
``m_axis_symbol_tdata[22]``  4315.030  met2   output
``m_axis_symbol_tdata[23]``  4324.690  met2   output
``m_axis_symbol_tdata[24]``  4334.810  met2   output
``m_axis_symbol_tdata[25]``  4344.930  met2   output
``m_axis_symbol_tdata[26]``  4355.050  met2   output
``m_axis_symbol_tdata[27]``  4364.710  met2   output
``m_axis_symbol_tdata[28]``  4374.830  met2   output
``m_axis_symbol_tdata[29]``  4384.950  met2   output
``m_axis_symbol_tdata[30]``  4395.070  met2   output
``m_axis_symbol_tdata[31]``  4404.730  met2   output
===========================  ========  =====  =========

West edge
---------

102 pins from north to south, each 1.000 x 0.300 um (x by y).

===============  =======  =====  =========
Pin              y (um)   Layer  Direction
===============  =======  =====  =========
``pclk``         654.500  met3   input
``presetn``      648.380  met3   input
``psel``         642.260  met3   input
``penable``      636.140  met3   input
``pwrite``       630.020  met3   input
``paddr[0]``     623.900  met3   input
``paddr[1]``     617.780  met3   input
``paddr[2]``     611.660  met3   input
``paddr[3]``     605.540  met3   input
``paddr[4]``     599.420  met3   input
``paddr[5]``     593.300  met3   input
``paddr[6]``     587.180  met3   input
``paddr[7]``     581.060  met3   input
``paddr[8]``     574.940  met3   input
``paddr[9]``     568.820  met3   input
``paddr[10]``    562.700  met3   input
``paddr[11]``    556.580  met3   input
``pwdata[0]``    550.460  met3   input
``pwdata[1]``    544.340  met3   input
``pwdata[2]``    538.220  met3   input
``pwdata[3]``    532.100  met3   input
``pwdata[4]``    525.980  met3   input
``pwdata[5]``    519.860  met3   input
``pwdata[6]``    513.740  met3   input
``pwdata[7]``    507.620  met3   input
``pwdata[8]``    501.500  met3   input
``pwdata[9]``    495.380  met3   input
``pwdata[10]``   489.260  met3   input
``pwdata[11]``   483.140  met3   input
``pwdata[12]``   477.020  met3   input
``pwdata[13]``   470.900  met3   input
``pwdata[14]``   464.780  met3   input
``pwdata[15]``   458.660  met3   input
``pwdata[16]``   452.540  met3   input
``pwdata[17]``   446.420  met3   input
``pwdata[18]``   440.300  met3   input
``pwdata[19]``   434.180  met3   input
``pwdata[20]``   428.060  met3   input
``pwdata[21]``   421.940  met3   input
``pwdata[22]``   415.820  met3   input
``pwdata[23]``   409.700  met3   input
``pwdata[24]``   403.580  met3   input
``pwdata[25]``   397.460  met3   input
``pwdata[26]``   391.340  met3   input
``pwdata[27]``   385.220  met3   input
``pwdata[28]``   379.100  met3   input
``pwdata[29]``   372.980  met3   input
``pwdata[30]``   366.860  met3   input
``pwdata[31]``   360.740  met3   input
``prdata[0]``    354.620  met3   output
``prdata[1]``    348.500  met3   output
``prdata[2]``    342.380  met3   output
``prdata[3]``    336.260  met3   output
``prdata[4]``    330.140  met3   output
``prdata[5]``    324.020  met3   output
``prdata[6]``    317.900  met3   output
``prdata[7]``    311.780  met3   output
``prdata[8]``    305.660  met3   output
``prdata[9]``    299.540  met3   output
``prdata[10]``   293.420  met3   output
``prdata[11]``   287.300  met3   output
``prdata[12]``   281.180  met3   output
``prdata[13]``   275.060  met3   output
``prdata[14]``   268.940  met3   output
``prdata[15]``   262.820  met3   output
``prdata[16]``   256.700  met3   output
``prdata[17]``   250.580  met3   output
``prdata[18]``   244.460  met3   output
``prdata[19]``   238.340  met3   output
``prdata[20]``   232.220  met3   output
``prdata[21]``   226.100  met3   output
``prdata[22]``   219.980  met3   output
``prdata[23]``   213.860  met3   output
``prdata[24]``   207.740  met3   output
``prdata[25]``   201.620  met3   output
``prdata[26]``   195.500  met3   output
``prdata[27]``   189.380  met3   output
``prdata[28]``   183.260  met3   output
``prdata[29]``   177.140  met3   output
``prdata[30]``   171.020  met3   output
``prdata[31]``   164.900  met3   output
``pready``       158.780  met3   output
``pslverr``      152.660  met3   output
``irq``          146.540  met3   output
``test_mode``    140.420  met3   input
``scan_en``      134.300  met3   input
``scan_in[0]``   128.180  met3   input
``scan_in[1]``   122.060  met3   input
``scan_in[2]``   115.940  met3   input
``scan_in[3]``   109.820  met3   input
``scan_in[4]``   103.700  met3   input
``scan_in[5]``   97.580   met3   input
``scan_in[6]``   91.460   met3   input
``scan_in[7]``   85.340   met3   input
``scan_out[0]``  79.220   met3   output
``scan_out[1]``  73.100   met3   output
``scan_out[2]``  66.980   met3   output
``scan_out[3]``  60.860   met3   output
``scan_out[4]``  54.740   met3   output
``scan_out[5]``  48.620   met3   output
``scan_out[6]``  42.500   met3   output
``scan_out[7]``  36.380   met3   output
===============  =======  =====  =========

Supplies
--------

Each supply strap of the block grid ends in a pin at the west and east ends of the die, 49 straps in
all. The depth is how far the pin reaches into the die from each end.

========  ===========  =========  =====  =============  ==========
Net       y from (um)  y to (um)  Layer  Ends           Depth (um)
========  ===========  =========  =====  =============  ==========
``VGND``  675.680      678.880    met5   west and east  10.000
``VPWR``  662.080      665.280    met5   west and east  10.000
``VGND``  648.480      651.680    met5   west and east  10.000
``VPWR``  634.880      638.080    met5   west and east  10.000
``VGND``  621.280      624.480    met5   west and east  10.000
``VPWR``  607.680      610.880    met5   west and east  10.000
``VGND``  594.080      597.280    met5   west and east  10.000
``VPWR``  580.480      583.680    met5   west and east  10.000
``VGND``  566.880      570.080    met5   west and east  10.000
``VPWR``  553.280      556.480    met5   west and east  10.000
``VGND``  539.680      542.880    met5   west and east  10.000
``VPWR``  526.080      529.280    met5   west and east  10.000
``VGND``  512.480      515.680    met5   west and east  10.000
``VPWR``  498.880      502.080    met5   west and east  10.000
``VGND``  485.280      488.480    met5   west and east  10.000
``VPWR``  471.680      474.880    met5   west and east  10.000
``VGND``  458.080      461.280    met5   west and east  10.000
``VPWR``  444.480      447.680    met5   west and east  10.000
``VGND``  430.880      434.080    met5   west and east  10.000
``VPWR``  417.280      420.480    met5   west and east  10.000
``VGND``  403.680      406.880    met5   west and east  10.000
``VPWR``  390.080      393.280    met5   west and east  10.000
``VGND``  376.480      379.680    met5   west and east  10.000
``VPWR``  362.880      366.080    met5   west and east  10.000
``VGND``  349.280      352.480    met5   west and east  10.000
``VPWR``  335.680      338.880    met5   west and east  10.000
``VGND``  322.080      325.280    met5   west and east  10.000
``VPWR``  308.480      311.680    met5   west and east  10.000
``VGND``  294.880      298.080    met5   west and east  10.000
``VPWR``  281.280      284.480    met5   west and east  10.000
``VGND``  267.680      270.880    met5   west and east  10.000
``VPWR``  254.080      257.280    met5   west and east  10.000
``VGND``  240.480      243.680    met5   west and east  10.000
``VPWR``  226.880      230.080    met5   west and east  10.000
``VGND``  213.280      216.480    met5   west and east  10.000
``VPWR``  199.680      202.880    met5   west and east  10.000
``VGND``  186.080      189.280    met5   west and east  10.000
``VPWR``  172.480      175.680    met5   west and east  10.000
``VGND``  158.880      162.080    met5   west and east  10.000
``VPWR``  145.280      148.480    met5   west and east  10.000
``VGND``  131.680      134.880    met5   west and east  10.000
``VPWR``  118.080      121.280    met5   west and east  10.000
``VGND``  104.480      107.680    met5   west and east  10.000
``VPWR``  90.880       94.080     met5   west and east  10.000
``VGND``  77.280       80.480     met5   west and east  10.000
``VPWR``  63.680       66.880     met5   west and east  10.000
``VGND``  50.080       53.280     met5   west and east  10.000
``VPWR``  36.480       39.680     met5   west and east  10.000
``VGND``  22.880       26.080     met5   west and east  10.000
========  ===========  =========  =====  =============  ==========
