FREQUENCY PORT "clock" 67 MHz;
