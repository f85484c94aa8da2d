FREQUENCY PORT "clock" 164 MHz;
FREQUENCY PORT "write_clock" 167 MHz;
