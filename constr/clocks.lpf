# conv_clock, dac_clock and both edge clocks are derived from this pin through the pll and divider chain
FREQUENCY PORT "adc_bit_clock[0]" 245.76 MHz;

# sys_clock and ctl_clock are derived from the oscillator through the upper-right pll
FREQUENCY PORT "clock_25m" 25 MHz;

# rgmii receive clocks, one per phy
FREQUENCY PORT "rgmii0_rxc" 125 MHz;
FREQUENCY PORT "rgmii1_rxc" 125 MHz;
