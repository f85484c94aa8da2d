FREQUENCY PORT "sys_clock" 167 MHz;
FREQUENCY PORT "rgmii_rxc" 167 MHz;
