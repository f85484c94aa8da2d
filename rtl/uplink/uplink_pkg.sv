package uplink_pkg;

  localparam int BANK_WORDS = 512;
  localparam int WORD_FIFO_DEPTH = 8;

  // slot buffer geometry
  function automatic int buffer_samples(input int antennas, input int slot_cycles);
    return slot_cycles / (4 * antennas);
  endfunction

  function automatic int banks_per_antenna(input int antennas, input int slot_cycles);
    return (2 * buffer_samples(antennas, slot_cycles) + BANK_WORDS - 1) / BANK_WORDS;
  endfunction

  function automatic int address_bits(input int antennas, input int slot_cycles);
    return $clog2(banks_per_antenna(antennas, slot_cycles) * BANK_WORDS);
  endfunction

  function automatic int antenna_bits(input int antennas);
    return (antennas > 1) ? $clog2(antennas) : 1;
  endfunction

  function automatic int fragment_samples(input int antennas, input int slot_cycles);
    return slot_cycles / 32 / antennas;
  endfunction

  // a credit spent by a framer returns 2 x stages + 6 cycles later, so the mac end must hold more than that
  function automatic int stream_credits(input int stages);
    return 1 << $clog2(2 * stages + 12);
  endfunction

endpackage
