"""Bit-exact reference model of the receive and transmit chains."""
