# Crossing demo pins

# Clocks
LOCATE COMP "clk_a" SITE "F2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 100 MHZ;
LOCATE COMP "clk_b" SITE "G2";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 61.44 MHZ;

# Data
LOCATE COMP "arst" SITE "E16";
IOBUF PORT "arst" IO_TYPE=LVCMOS25;
LOCATE COMP "in_valid" SITE "F16";
IOBUF PORT "in_valid" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[0]" SITE "D18";
IOBUF PORT "in_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[1]" SITE "E17";
IOBUF PORT "in_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[2]" SITE "E18";
IOBUF PORT "in_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[3]" SITE "F18";
IOBUF PORT "in_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[4]" SITE "F17";
IOBUF PORT "in_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[5]" SITE "G18";
IOBUF PORT "in_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[6]" SITE "G16";
IOBUF PORT "in_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[7]" SITE "H16";
IOBUF PORT "in_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[8]" SITE "H18";
IOBUF PORT "in_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[9]" SITE "H17";
IOBUF PORT "in_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[10]" SITE "J17";
IOBUF PORT "in_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[11]" SITE "J16";
IOBUF PORT "in_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[12]" SITE "K16";
IOBUF PORT "in_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[13]" SITE "K17";
IOBUF PORT "in_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[14]" SITE "C20";
IOBUF PORT "in_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[15]" SITE "D19";
IOBUF PORT "in_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "level" SITE "E19";
IOBUF PORT "level" IO_TYPE=LVCMOS25;
LOCATE COMP "out_valid" SITE "E20";
IOBUF PORT "out_valid" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[0]" SITE "F19";
IOBUF PORT "out_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[1]" SITE "F20";
IOBUF PORT "out_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[2]" SITE "G20";
IOBUF PORT "out_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[3]" SITE "H20";
IOBUF PORT "out_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[4]" SITE "K18";
IOBUF PORT "out_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[5]" SITE "L17";
IOBUF PORT "out_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[6]" SITE "M18";
IOBUF PORT "out_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[7]" SITE "N16";
IOBUF PORT "out_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[8]" SITE "M17";
IOBUF PORT "out_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[9]" SITE "N18";
IOBUF PORT "out_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[10]" SITE "P17";
IOBUF PORT "out_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[11]" SITE "N17";
IOBUF PORT "out_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[12]" SITE "R16";
IOBUF PORT "out_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[13]" SITE "R17";
IOBUF PORT "out_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[14]" SITE "T16";
IOBUF PORT "out_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[15]" SITE "N19";
IOBUF PORT "out_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[0]" SITE "N20";
IOBUF PORT "back_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[1]" SITE "P19";
IOBUF PORT "back_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[2]" SITE "P18";
IOBUF PORT "back_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[3]" SITE "P20";
IOBUF PORT "back_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[4]" SITE "R20";
IOBUF PORT "back_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[5]" SITE "T20";
IOBUF PORT "back_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[6]" SITE "U20";
IOBUF PORT "back_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[7]" SITE "T19";
IOBUF PORT "back_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[8]" SITE "R18";
IOBUF PORT "back_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[9]" SITE "U19";
IOBUF PORT "back_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[10]" SITE "T18";
IOBUF PORT "back_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[11]" SITE "U18";
IOBUF PORT "back_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[12]" SITE "U17";
IOBUF PORT "back_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[13]" SITE "J5";
IOBUF PORT "back_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[14]" SITE "K3";
IOBUF PORT "back_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[15]" SITE "K2";
IOBUF PORT "back_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[16]" SITE "J1";
IOBUF PORT "back_data[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[17]" SITE "H1";
IOBUF PORT "back_data[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[18]" SITE "K1";
IOBUF PORT "back_data[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[19]" SITE "K4";
IOBUF PORT "back_data[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[20]" SITE "L4";
IOBUF PORT "back_data[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[21]" SITE "L5";
IOBUF PORT "back_data[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[22]" SITE "M5";
IOBUF PORT "back_data[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_data[23]" SITE "M4";
IOBUF PORT "back_data[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "back_valid" SITE "N5";
IOBUF PORT "back_valid" IO_TYPE=LVCMOS25;
LOCATE COMP "back_ready" SITE "N4";
IOBUF PORT "back_ready" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[0]" SITE "P5";
IOBUF PORT "count_at_b[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[1]" SITE "N3";
IOBUF PORT "count_at_b[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[2]" SITE "M3";
IOBUF PORT "count_at_b[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[3]" SITE "L3";
IOBUF PORT "count_at_b[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[4]" SITE "L2";
IOBUF PORT "count_at_b[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[5]" SITE "N2";
IOBUF PORT "count_at_b[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[6]" SITE "M1";
IOBUF PORT "count_at_b[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[7]" SITE "L1";
IOBUF PORT "count_at_b[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[8]" SITE "N1";
IOBUF PORT "count_at_b[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "count_at_b[9]" SITE "P1";
IOBUF PORT "count_at_b[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "level_at_b" SITE "P2";
IOBUF PORT "level_at_b" IO_TYPE=LVCMOS25;
LOCATE COMP "raw_at_b" SITE "B5";
IOBUF PORT "raw_at_b" IO_TYPE=LVCMOS25;
LOCATE COMP "small_valid" SITE "A2";
IOBUF PORT "small_valid" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[0]" SITE "A3";
IOBUF PORT "small_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[1]" SITE "B1";
IOBUF PORT "small_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[2]" SITE "B3";
IOBUF PORT "small_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[3]" SITE "B4";
IOBUF PORT "small_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[4]" SITE "C1";
IOBUF PORT "small_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[5]" SITE "C2";
IOBUF PORT "small_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[6]" SITE "C3";
IOBUF PORT "small_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "small_data[7]" SITE "C4";
IOBUF PORT "small_data[7]" IO_TYPE=LVCMOS25;
