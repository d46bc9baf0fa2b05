# Port 2's receive pins
LOCATE COMP "clk" SITE "L19";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d[0]" SITE "M20";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "d[1]" SITE "M19";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[0]" SITE "N19";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[1]" SITE "N20";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[2]" SITE "P19";
IOBUF PORT "q[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[3]" SITE "P18";
IOBUF PORT "q[3]" IO_TYPE=LVCMOS25;
