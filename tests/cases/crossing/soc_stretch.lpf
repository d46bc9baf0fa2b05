LOCATE COMP "clk_a" SITE "A19";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk_a" 125 MHZ;
LOCATE COMP "clk_b" SITE "P3";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 93.75 MHZ;
LOCATE COMP "pin_rst_n" SITE "K16";
IOBUF PORT "pin_rst_n" IO_TYPE=LVCMOS18;
LOCATE COMP "seen" SITE "B20";
