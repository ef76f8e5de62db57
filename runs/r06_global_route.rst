r06 Global route of the legalized placement
===========================================

An exploratory run outside the Makefile: the placement of r03, legalized with detailed_placement and
optimize_mirroring as the flow does, then global_route with the flow's layer adjustment (0.3 on every
signal layer), pin access and 30 congestion iterations. Routing took 3.4 minutes.

==========  =========  ========  ========  ========
layer       resource   demand    usage     overflow
==========  =========  ========  ========  ========
Metal2 (V)  595,219    204,074   34.3%     0
Metal3 (H)  711,552    286,425   40.3%     0
Metal4 (V)  596,125    34,266    5.8%      0
Metal5 (H)  699,771    71,685    10.2%     0
total       2,602,667  596,450   22.9%     0
==========  =========  ========  ========  ========

Total wire length 5,890,766 um. The overflow fell over the congestion iterations from 1,395 gcells
(iteration 5) to 548, 47, 6 and 0. The last to clear were vertical edges over pm_ram, where
north-south nets try to cross the 64 um macro under the ACS array, and the mouths of the 80 um channel
east of chest_ram and deint_ram. The west passage and the FFT area showed no overflow at any iteration.

The earlier attempt of r03 stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (210, 167) usage=65535 limit=3400

That gcell lies in the 80 um channel between chest_ram and surv_ram, its capacity is 22, and no net is
recorded on it. A usage of 65,535 is an unsigned 16-bit counter taken one below zero. It appears only
on a legalization without the mirroring step, reproduces exactly there, and does not depend on the
thread count. The flow's own legalization mirrors, so the flow is not exposed to it.

The per-layer adjustments from the tool notes (0.65, 0.5, 0.15, 0.15) routed worse here, with 2
overflow left on Metal5 after 30 iterations and 4.8% more wire, so the flat 0.3 stays.

Seen on the way: the register of chest_ram's read data bit 55 sits at x 410.6 um while the SRAM pin is
at x 1,343.8 um, about 930 um away. The plan wants every DOUT register at the macro pins. That
placement constraint is not in the flow yet.
