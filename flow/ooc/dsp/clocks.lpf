FREQUENCY PORT "clock" 164 MHz;
