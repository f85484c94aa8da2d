FREQUENCY PORT "sys_clock" 167 MHz;
FREQUENCY PORT "conv_clock" 164 MHz;
