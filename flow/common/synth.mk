# Synthesis settings of both levels

export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Yosys's own ABC pass ahead of the mapping ran for over 12 minutes on the
# partition without finishing, so only the mapping's ABC runs. Booth encoding
# keeps the multipliers small.
export SYNTH_ARGS = -noabc -booth

# ABC sees neither wires nor derates and recovers area up to its delay target,
# which left 34-bit ripple adders at 8.5 ns. It maps to the period less the
# synthesis margin instead.
LEVEL_PERIOD_NS := $(shell sed -nE 's/^create_clock .*-name clk .*-period ([0-9.]+).*/\1/p' $(LEVEL_SDC))
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'print(round(($(LEVEL_PERIOD_NS) - $(SETUP_MARGIN_SYNTH)) * 1000))')
