# out of context every top-level port would need a LOCATE in an LPF file, so the two clocks are set here instead
ctx.addClock("conv_clock", 164)
ctx.addClock("sys_clock", 167)
