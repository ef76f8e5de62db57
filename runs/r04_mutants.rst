r04 Mutation check
==================

``signoff run --only mutants,coverage`` at commit a818b33, 6 threads, 703 s::

    FAIL  mutants      1 of 2 items passed, 703 s
            fail all: 43.333 % (at least 85), 13 of 30 caught (4 others proved equivalent)

The control draw passed (15 of 20). The bench then gained checks of counter clears, of channels disabled
before their first byte and of mac_clk in test mode (commit abeee19), and the same draw gave 16 of 30
and 16 of 20. The bench still passes 16 of 16 items.

The remaining survivors change one bit of datapath arithmetic: the branch metric of 4 of 64 states, a
bit of the QPSK scale product, phase bit 0, an FFT lane bit, a twiddle correction bit, the best-state
choice, three RAM read bits, and a CORDIC saturation that needs an input far above the specified range.
The decoder corrects what they change, and no port shows it. Frames near the decoding threshold were
tried on the RTL at 3 to 9 dB and up to 13 symbols. They fail at the PHR or at acquisition first, and
when the PHR passes the payload decodes without error, so none of them separated these mutants. The miss
stands in signoff/pending.

One control mutant (the estimate update taking the wrong data symbol) is caught only by 11 to 12
symbol frames at 5 to 6 dB. Such a frame was left out for bench time, so no bench run checks the
decision-directed update directly.
