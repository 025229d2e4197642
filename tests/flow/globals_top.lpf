LOCATE COMP "clk_ref" SITE "C2";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS18;
LOCATE COMP "clk_osc" SITE "A24";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxc" SITE "W25";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS18;
LOCATE COMP "use_backup" SITE "B4";
IOBUF PORT "use_backup" IO_TYPE=LVCMOS33;
LOCATE COMP "data" SITE "A4";
IOBUF PORT "data" IO_TYPE=LVCMOS33;
LOCATE COMP "link_clock" SITE "A5";
IOBUF PORT "link_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "A6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "A8";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D5";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "C5";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[4]" SITE "E6";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[5]" SITE "D6";
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
