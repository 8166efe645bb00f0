First synthesis and the number of lanes
=======================================

The first synthesis of the whole slice ran with the timing-driven settings of the flow (``flow/config.mk``: Yosys with an empty adder map and ``-noabc``, ABC mapped for delay at the slow corner, LVT, RVT and SLVT cells) on the RTL at four lanes. The per-unit counts come from ``flow/synth_units.tcl`` on ``1_synth.odb``.

============  ============  ==========  ===========  =========================
Unit          Plan (cells)  Four lanes  Three lanes  Area at three lanes (um2)
============  ============  ==========  ===========  =========================
u_ingress     6,000         15,230      15,189       1,969
u_lanes       18,000        51,368      42,535       4,921
u_basis_bank  3,000         4,127       4,022        449
u_tracker     18,500        44,144      43,937       5,607
u_quantizer   4,000         4,507       4,378        545
u_egress      2,000         1,570       1,556        200
u_config      2,500         3,614       3,664        491
total         54,000        124,583     115,304      14,183
============  ============  ==========  ===========  =========================

The three-lane areas are Liberty cell areas without the SRAMs. The count at four lanes was 2.5 times the estimate of the plan. The plan sets ``LANES`` within the accepted range of 3 to 5 to come nearest 50,000 cells, and the lanes are the only unit whose size follows ``LANES``, so three lanes were taken: 115,304 cells against an estimate of about 134,000 at five lanes by the step from four to three. The throughput goal becomes ceil(256 / 3) = 86 cycles a vector, which the specification accepts. The locked goal of 64 cycles stays listed in ``signoff/pending`` as misstated by the limit.

Most of the excess over the plan is in three places. The ingress holds two 1,024-bit vector buffers and the DMRS ring's control (2,048 flip-flops alone). The lanes select each antenna's sample and basis coefficient from 1,024-bit and 192-bit words with wide multiplexers in front of the multipliers. The tracker keeps x, e, y, g and h in registers (about 2,900 bits) next to its 32 x 18 lane and scaling stage. None of the count is padding, and the count is still within the sign-off ceiling of 1.5 times the ``cells`` limit of 100,000.

Not yet done: a resynthesis with area-oriented settings to see how much of the count is the delay-driven mapping, and a second look at the lanes' multiplexers, which could read the antenna samples from a shift register instead.
