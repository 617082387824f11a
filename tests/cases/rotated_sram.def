# Bad input for scripts/check_floorplan.py: the planned floorplan, reduced to its
# SRAMs, supply pads and ports, with u_ref_mem2 turned by 90 degrees (orientation E).
# The check must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN medll_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2624000 2624000 ) ;
ROW ROW_0 CoreSite 381600 381780 N DO 3876 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 381600 385560 FS DO 3876 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_core.u_dump_mem.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 381600 1370080 ) N ;
    - u_core.u_out_mem.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1825440 751995 ) N ;
    - u_core.u_ref_mem0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 381600 1908860 ) N ;
    - u_core.u_ref_mem1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 863040 1908860 ) N ;
    - u_core.u_ref_mem2.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1344000 1828860 ) E ;
    - u_core.u_ref_mem3.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1825440 1908860 ) N ;
    - u_core.u_ref_mem4.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1103520 1152400 ) FS ;
    - u_core.u_state_mem.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1560000 1370080 ) FS ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2304000 2124000 ) W ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 1510000 2304000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 1765000 140000 ) N ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 1827000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2304000 2214000 ) W ;
    - u_pad_iovss_north sg13g2_IOPadIOVss + FIXED ( 1668000 2304000 ) FS ;
    - u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 1855000 140000 ) N ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 1986000 ) FW ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2304000 1137000 ) W ;
    - u_pad_vdd_north sg13g2_IOPadVdd + FIXED ( 875000 2304000 ) FS ;
    - u_pad_vdd_south sg13g2_IOPadVdd + FIXED ( 1047000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1192000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2304000 1227000 ) W ;
    - u_pad_vss_north sg13g2_IOPadVss + FIXED ( 1033000 2304000 ) FS ;
    - u_pad_vss_south sg13g2_IOPadVss + FIXED ( 1137000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1351000 ) FW ;
END COMPONENTS
PINS 56 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1867000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1805000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1550000 2519000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 2164000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2026000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1895000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1708000 2519000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 2254000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1232000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1087000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 915000 2519000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1177000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1391000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1177000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1073000 2519000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1267000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 369000 105000 ) N ;
    - fe_enable + NET fe_enable + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2185000 ) N ;
    - host_clk + NET host_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 369000 ) N ;
    - host_rst_n + NET host_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 459000 ) N ;
    - host_rx_data[0] + NET host_rx_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 638000 ) N ;
    - host_rx_data[1] + NET host_rx_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 728000 ) N ;
    - host_rx_data[2] + NET host_rx_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 818000 ) N ;
    - host_rx_data[3] + NET host_rx_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 908000 ) N ;
    - host_rx_ready + NET host_rx_ready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 997000 ) N ;
    - host_rx_valid + NET host_rx_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 549000 ) N ;
    - host_tx_data[0] + NET host_tx_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1446000 ) N ;
    - host_tx_data[1] + NET host_tx_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1536000 ) N ;
    - host_tx_data[2] + NET host_tx_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1626000 ) N ;
    - host_tx_data[3] + NET host_tx_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1715000 ) N ;
    - host_tx_data[4] + NET host_tx_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1805000 ) N ;
    - host_tx_data[5] + NET host_tx_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1895000 ) N ;
    - host_tx_data[6] + NET host_tx_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1985000 ) N ;
    - host_tx_data[7] + NET host_tx_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 2074000 ) N ;
    - host_tx_ready + NET host_tx_ready + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1087000 ) N ;
    - host_tx_valid + NET host_tx_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2519000 1356000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 459000 105000 ) N ;
    - sample_clk + NET sample_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 438000 ) N ;
    - sample_i[0] + NET sample_i[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 597000 ) N ;
    - sample_i[1] + NET sample_i[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 756000 ) N ;
    - sample_q[0] + NET sample_q[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 915000 ) N ;
    - sample_q[1] + NET sample_q[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1073000 ) N ;
    - sample_rst_n + NET sample_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1708000 ) N ;
    - sample_sync + NET sample_sync + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1550000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 728000 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 438000 2519000 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 597000 2519000 ) N ;
    - scan_in[2] + NET scan_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 756000 2519000 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1232000 2519000 ) N ;
    - scan_in[4] + NET scan_in[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1391000 2519000 ) N ;
    - scan_in[5] + NET scan_in[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1867000 2519000 ) N ;
    - scan_in[6] + NET scan_in[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2026000 2519000 ) N ;
    - scan_in[7] + NET scan_in[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2185000 2519000 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1446000 105000 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1536000 105000 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1626000 105000 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1715000 105000 ) N ;
    - scan_out[4] + NET scan_out[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1985000 105000 ) N ;
    - scan_out[5] + NET scan_out[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2074000 105000 ) N ;
    - scan_out[6] + NET scan_out[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2164000 105000 ) N ;
    - scan_out[7] + NET scan_out[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 105000 ) N ;
    - tck + NET tck + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 818000 105000 ) N ;
    - tdi + NET tdi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 997000 105000 ) N ;
    - tdo + NET tdo + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1267000 105000 ) N ;
    - test_clk + NET test_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 549000 105000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 638000 105000 ) N ;
    - tms + NET tms + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 908000 105000 ) N ;
    - trst_n + NET trst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1356000 105000 ) N ;
END PINS
END DESIGN
