VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdl_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
COMPONENTS 41 ;
    - u_pad_adc_a_0.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_0.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_0.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_0 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_0.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_a_1.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_1.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_1.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_1 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_1.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_a_2.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_2.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_2.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_2 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_2.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_a_3.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_3.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_3.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_3 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_3.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_c_0.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_4.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_4.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_4 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_4.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_c_1.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_5.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_5.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_5 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_5.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_c_2.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_6.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_6.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_6 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_6.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
    - u_pad_adc_c_3.u_io sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_core.u_chain_7.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_scan_tap_7.u_tap sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_core.u_test_mux_7 sg13g2_mux2_1 + PLACED ( 0 0 ) N ;
    - u_pad_report_data_7.gen_30ma.u_io sg13g2_IOPadOut30mA + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 16 ;
    - adc_a[0] + NET adc_a[0] + DIRECTION INPUT + USE SIGNAL ;
    - adc_a[1] + NET adc_a[1] + DIRECTION INPUT + USE SIGNAL ;
    - adc_a[2] + NET adc_a[2] + DIRECTION INPUT + USE SIGNAL ;
    - adc_a[3] + NET adc_a[3] + DIRECTION INPUT + USE SIGNAL ;
    - adc_c[0] + NET adc_c[0] + DIRECTION INPUT + USE SIGNAL ;
    - adc_c[1] + NET adc_c[1] + DIRECTION INPUT + USE SIGNAL ;
    - adc_c[2] + NET adc_c[2] + DIRECTION INPUT + USE SIGNAL ;
    - adc_c[3] + NET adc_c[3] + DIRECTION INPUT + USE SIGNAL ;
    - report_data[0] + NET report_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[1] + NET report_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[2] + NET report_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[3] + NET report_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[4] + NET report_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[5] + NET report_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[6] + NET report_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - report_data[7] + NET report_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 49 ;
    - adc_a[0] ( PIN adc_a[0] ) ( u_pad_adc_a_0.u_io pad ) ;
    - u_core.scan_in_0 ( u_pad_adc_a_0.u_io p2c ) ( hold1 A ) ;
    - net1 ( hold1 X ) ( u_core.u_chain_0.flop_1 SCD ) ;
    - u_core.chain_end_0 ( u_core.u_chain_0.flop_1 Q ) ( u_core.u_scan_tap_0.u_tap A ) ;
    - u_core.scan_out_0 ( u_core.u_scan_tap_0.u_tap X ) ( u_core.u_test_mux_0 A1 ) ;
    - u_core.report_data_out_0 ( u_core.u_test_mux_0 X ) ( u_pad_report_data_0.gen_30ma.u_io c2p ) ;
    - report_data[0] ( PIN report_data[0] ) ( u_pad_report_data_0.gen_30ma.u_io pad ) ;
    - adc_a[1] ( PIN adc_a[1] ) ( u_pad_adc_a_1.u_io pad ) ;
    - u_core.scan_in_1 ( u_pad_adc_a_1.u_io p2c ) ( u_core.u_chain_1.flop_1 SCD ) ;
    - u_core.chain_end_1 ( u_core.u_chain_1.flop_1 Q ) ( u_core.u_scan_tap_1.u_tap A ) ;
    - u_core.scan_out_1 ( u_core.u_scan_tap_1.u_tap X ) ( u_core.u_test_mux_1 A1 ) ;
    - u_core.report_data_out_1 ( u_core.u_test_mux_1 X ) ( u_pad_report_data_1.gen_30ma.u_io c2p ) ;
    - report_data[1] ( PIN report_data[1] ) ( u_pad_report_data_1.gen_30ma.u_io pad ) ;
    - adc_a[2] ( PIN adc_a[2] ) ( u_pad_adc_a_2.u_io pad ) ;
    - u_core.scan_in_2 ( u_pad_adc_a_2.u_io p2c ) ( u_core.u_chain_2.flop_1 SCD ) ;
    - u_core.chain_end_2 ( u_core.u_chain_2.flop_1 Q ) ( u_core.u_scan_tap_2.u_tap A ) ;
    - u_core.scan_out_2 ( u_core.u_scan_tap_2.u_tap X ) ( u_core.u_test_mux_2 A1 ) ;
    - u_core.report_data_out_2 ( u_core.u_test_mux_2 X ) ( u_pad_report_data_2.gen_30ma.u_io c2p ) ;
    - report_data[2] ( PIN report_data[2] ) ( u_pad_report_data_2.gen_30ma.u_io pad ) ;
    - adc_a[3] ( PIN adc_a[3] ) ( u_pad_adc_a_3.u_io pad ) ;
    - u_core.scan_in_3 ( u_pad_adc_a_3.u_io p2c ) ( u_core.u_chain_3.flop_1 SCD ) ;
    - u_core.chain_end_3 ( u_core.u_chain_3.flop_1 Q ) ( u_core.u_scan_tap_3.u_tap A ) ;
    - u_core.scan_out_3 ( u_core.u_scan_tap_3.u_tap X ) ( u_core.u_test_mux_3 A1 ) ;
    - u_core.report_data_out_3 ( u_core.u_test_mux_3 X ) ( u_pad_report_data_3.gen_30ma.u_io c2p ) ;
    - report_data[3] ( PIN report_data[3] ) ( u_pad_report_data_3.gen_30ma.u_io pad ) ;
    - adc_c[0] ( PIN adc_c[0] ) ( u_pad_adc_c_0.u_io pad ) ;
    - u_core.scan_in_4 ( u_pad_adc_c_0.u_io p2c ) ( u_core.u_chain_4.flop_1 SCD ) ;
    - u_core.chain_end_4 ( u_core.u_chain_4.flop_1 Q ) ( u_core.u_scan_tap_4.u_tap A ) ;
    - u_core.scan_out_4 ( u_core.u_scan_tap_4.u_tap X ) ( u_core.u_test_mux_4 A1 ) ;
    - u_core.report_data_out_4 ( u_core.u_test_mux_4 X ) ( u_pad_report_data_4.gen_30ma.u_io c2p ) ;
    - report_data[4] ( PIN report_data[4] ) ( u_pad_report_data_4.gen_30ma.u_io pad ) ;
    - adc_c[1] ( PIN adc_c[1] ) ( u_pad_adc_c_1.u_io pad ) ;
    - u_core.scan_in_5 ( u_pad_adc_c_1.u_io p2c ) ( u_core.u_chain_5.flop_1 SCD ) ;
    - u_core.chain_end_5 ( u_core.u_chain_5.flop_1 Q ) ( u_core.u_scan_tap_5.u_tap A ) ;
    - u_core.scan_out_5 ( u_core.u_scan_tap_5.u_tap X ) ( u_core.u_test_mux_5 A1 ) ;
    - u_core.report_data_out_5 ( u_core.u_test_mux_5 X ) ( u_pad_report_data_5.gen_30ma.u_io c2p ) ;
    - report_data[5] ( PIN report_data[5] ) ( u_pad_report_data_5.gen_30ma.u_io pad ) ;
    - adc_c[2] ( PIN adc_c[2] ) ( u_pad_adc_c_2.u_io pad ) ;
    - u_core.scan_in_6 ( u_pad_adc_c_2.u_io p2c ) ( u_core.u_chain_6.flop_1 SCD ) ;
    - u_core.chain_end_6 ( u_core.u_chain_6.flop_1 Q ) ( u_core.u_scan_tap_6.u_tap A ) ;
    - u_core.scan_out_6 ( u_core.u_scan_tap_6.u_tap X ) ( u_core.u_test_mux_6 A1 ) ;
    - u_core.report_data_out_6 ( u_core.u_test_mux_6 X ) ( u_pad_report_data_6.gen_30ma.u_io c2p ) ;
    - report_data[6] ( PIN report_data[6] ) ( u_pad_report_data_6.gen_30ma.u_io pad ) ;
    - adc_c[3] ( PIN adc_c[3] ) ( u_pad_adc_c_3.u_io pad ) ;
    - u_core.scan_in_7 ( u_pad_adc_c_3.u_io p2c ) ( u_core.u_chain_7.flop_1 SCD ) ;
    - u_core.chain_end_7 ( u_core.u_chain_7.flop_1 Q ) ( u_core.u_scan_tap_7.u_tap A ) ;
    - u_core.scan_out_7 ( u_core.u_scan_tap_7.u_tap X ) ( u_core.u_test_mux_7 A1 ) ;
    - u_core.report_data_out_7 ( u_core.u_test_mux_7 X ) ( u_pad_report_data_7.gen_30ma.u_io c2p ) ;
    - report_data[7] ( PIN report_data[7] ) ( u_pad_report_data_7.gen_30ma.u_io pad ) ;
END NETS
END DESIGN
