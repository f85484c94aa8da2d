FREQUENCY PORT "clock" 167 MHz;
