Solver
======

The solver holds the current estimate and, after each refinement pass, takes one Newton step from
the pass's sums (:doc:`specification`, "Compare and accumulate"). The timing offset moves against
the Mueller and Muller error, frequency and phase follow a least-squares line through the phase
error, and the Jones matrix takes a least-squares step with the input covariance. All of it is
integer arithmetic on four shared multiply and accumulate lanes, and a solve takes 18 ``clk_qtr``
cycles. This chapter defines that arithmetic exactly, so that the RTL and the reference model agree
bit for bit.

Ports
-----

The solver runs on ``clk_qtr`` with the synchronous reset of that domain.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - use
   * - solve_start
     - in
     - 1
     - pulse, starts a solve when the solver is idle
   * - solve_mask
     - in
     - 4
     - valid with ``solve_start``: bit 0 tau, 1 freq, 2 phase, 3 J
   * - seed_load
     - in
     - 1
     - pulse, loads ``seed_estimate`` into the estimate registers
   * - seed_estimate
     - in
     - 128
     - estimate, packed as in the specification
   * - gp
     - in
     - 24
     - GP, signed
   * - gf, gt
     - in
     - 32 each
     - GF and GT, signed
   * - g_xx_re ... g_yy_im
     - in
     - 32 each
     - the eight parts of G, signed
   * - r_xx, r_yy, r_xy_re, r_xy_im
     - in
     - 32 each
     - the four parts of R, signed
   * - estimate
     - out
     - 128
     - the estimate registers
   * - solve_busy
     - out
     - 1
     - 1 from the cycle after ``solve_start`` until the new estimate is in place

Operation
---------

A core reset sets the default estimate. A seed load replaces the whole estimate in the next cycle.
A solve reads the sums, which stay stable until the next pass clears them, and changes the estimate
once, at its end.

If ``solve_start`` is 1 in cycle 0, ``solve_busy`` is 1 in cycles 1 to 17, and the new estimate is
in the registers from cycle 18, when ``solve_busy`` is 0 again. Every solve takes this time, whatever
the mask and the data. A ``solve_start`` while a solve runs is an error, which an assertion in the
solver reports (the sequencer ignores SOLVE then).

A seed load in cycles 1 to 17 ends the solve, which then writes nothing, so the estimate is the
seed and ``solve_busy`` is 0 from the next cycle. A seed load in cycle 0 comes first, and the solve
steps from the seed. When you write a microprogram, let a solve end (WAIT 4) before the next
SEED_READ, or its step is lost.

Each mask bit decides whether its field takes the new value. The Jones matrix also keeps its value
when the covariance is unusable (see `Determinant and reciprocal`_).

.. list-table::
   :header-rows: 1

   * - mask bit
     - field
     - new value
   * - 0
     - tau
     - sat16(tau + dtau)
   * - 1
     - freq
     - sat16(freq + dfreq)
   * - 2
     - phase
     - (phase + dphase) mod 2^16
   * - 3
     - J00 to J11
     - J'' from `Rotation`_

In the formulas below, ``>>`` is an arithmetic shift right (rounding toward minus infinity),
sat\ *n* clamps to the range of an *n*-bit signed number, and every other operation is exact. The
signed length of a number v is the bit length of v when v is 0 or more and of -v - 1 otherwise.

Timing
------

.. math::

   \Delta\tau = (GT + 512) \gg 10

At the nominal amplitude the Mueller and Muller detector of a band-limited QPSK signal sampled once
per symbol has a slope of at most 2 x 256 per component and symbol (sinc pulse), so GT falls by at
most 4 x 511 x 512 = 1,046,528 per symbol of late sampling, about 1,022 per unit of tau. The step
GT / 1024 is therefore a full Newton step at the steepest slope and a shorter one for rolled-off
pulses and the flatter response of the linear interpolator, which gave loop gains of 0.5 to 1.0 in
simulation.

Frequency and phase
-------------------

For y = d exp(j delta) the phase error of a symbol is eps = 1024 sin delta. The solver fits
delta(i) = eps(i) / 1024 with a line a + b (i - 255.5) over the window in the least-squares sense.
Around the window centre the normal equations decouple, with the centred sum of squares
S = 11,184,768 (the determinant 5,726,601,216 of the uncentred equations, divided by 512):

.. math::

   a = \frac{GP}{2^{19}}, \qquad b = \frac{GC}{2048\,S}, \qquad GC = 2\,GF - 511\,GP

In the estimate's units the phase at the window centre is psi = GP / pi (units of 2 pi / 2^20) and
the frequency step is GC x 512 / (2 pi S), about 7.2856e-6 GC. The solver forms them with two lane
products whose constants are within 2e-4 of these values:

.. math::

   a_P &= \mathrm{sat16}(GP \gg 7), \qquad a_F = \mathrm{sat16}(GC \gg 15) \\
   \psi &= (1304\,a_P + 16) \gg 5 \\
   \Delta f &= (1956\,a_F + 4096) \gg 13 \\
   \Delta\varphi &= \big((2\psi - 511\,\Delta f + 16) \gg 5\big) \ \mathrm{mod}\  2^{16}

The phase step is derived from psi and the rounded frequency step, so that
16 dphase + 255.5 dfreq equals psi to within half a phase unit. The window centre is where the pass
measures the phase best, and the rounding of dfreq then moves only the ends of the window.

Jones matrix
------------

The Jones matrix takes the least-squares step J' = J - 128 G R^-1 in J's units, with
R^-1 = adj(R) / det R and det R = RXX RYY - \|RXY\|^2. R and G are reduced to short mantissas with
shifts chosen from their sizes, the determinant's reciprocal comes from a divider, and the step is
then a sum of three lane products for each part.

Normalization
~~~~~~~~~~~~~

Let L be the largest signed length of RXX, RYY, RXY re and RXY im. With e_R = max(0, L - 15) each
of the four becomes a 16-bit mantissa:

.. math::

   R'_k = R_k \gg e_R \qquad (k = XX, YY, re, im)

Determinant and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. math::

   D = R'_{XX}\,(R'_{YY} \gg 4) - R'_{re}\,(R'_{re} \gg 4) - R'_{im}\,(R'_{im} \gg 4)

When D is below 2,048 the Jones matrix keeps its value. This covers a missing signal (det R of 0)
and inputs so weak or so strongly correlated that D has fewer than 12 bits. Otherwise, with
s_D = (bit length of D) - 12, which lies from 0 to 15:

.. math::

   N = D \gg s_D, \qquad Q = \left\lfloor \frac{2^{22} - 1}{N} \right\rfloor

N lies from 2,048 to 4,095 and Q from 1,024 to 2,047.

Scaled inverse and gradient
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. math::

   m_k &= (R'_k\,Q + 2^{14}) \gg 15 \qquad (k = XX, YY, re, im) \\
   s_G &= \max(0,\ e_R + s_D - 10) \\
   G'_{ab} &= \mathrm{sat16}(G_{ab} \gg s_G) \qquad \text{(real and imaginary parts)}

Because R^-1 is close to M 2^(-11 - s_D - e_R), where M is the adjugate of the matrix of m values,
and G is close to G' 2^(s_G), the step 128 G R^-1 is close to G' M 2^-14. Where s_G is held at 0 (weak and poorly conditioned inputs), the step comes out
smaller than the Newton step by 2^(e_R + s_D - 10).

Step
~~~~

For output row a (X, then Y), let g0 = G'_a0 and g1 = G'_a1 with real parts g0r, g1r and imaginary
parts g0i, g1i (row X uses G_XX and G_XY, row Y uses G_YX and G_YY). The four step sums of the row
are:

.. math::

   P_{0r} &= g_{0r}\,m_{YY} - g_{1r}\,m_{re} - g_{1i}\,m_{im} \\
   P_{0i} &= g_{0i}\,m_{YY} - g_{1i}\,m_{re} + g_{1r}\,m_{im} \\
   P_{1r} &= g_{1r}\,m_{XX} - g_{0r}\,m_{re} + g_{0i}\,m_{im} \\
   P_{1i} &= g_{1i}\,m_{XX} - g_{0i}\,m_{re} - g_{0r}\,m_{im}

Each becomes a step in J's units, clipped to 11 bits, and is taken from the matching part of J_a0
(sums P0) or J_a1 (sums P1):

.. math::

   \Delta J &= \min(\max((P + 2^{13}) \gg 14,\ -1024),\ 1023) \\
   J_1 &= \mathrm{sat10}(J - \Delta J)

The clip changes no result, because a step beyond 1,023 saturates J_1 either way.

Rotation
~~~~~~~~

The Jones step already removes the carrier phase that the pass measured, and the phase and
frequency steps remove it again in the rotator. To keep it from being removed twice, J_1 is rotated
by the phase change that the solve applies at the window centre. Its table index is

.. math::

   A = \Big(\big(32\,\Delta\varphi\,[\text{mask bit 2}] + 511\,\Delta f\,[\text{mask bit 1}] + 4096\big)
       \ \mathrm{mod}\  2^{21}\Big) \gg 13

where a bracket is 1 when the mask bit is set and 0 otherwise. With C = C(A) and S = S(A) from the
rotator's table (:doc:`specification`, "Rotator"), each complex part of J_1 becomes:

.. math::

   J''_{re} &= \mathrm{sat10}\big((J_{1,re}\,C - J_{1,im}\,S + 128) \gg 8\big) \\
   J''_{im} &= \mathrm{sat10}\big((J_{1,im}\,C + J_{1,re}\,S + 128) \gg 8\big)

With both carrier bits clear, A is 0 and J'' equals J_1.

Accuracy
--------

Against 128 G R^-1 computed in floating point, the clipped step is within 0.57 LSB of J near
convergence, of which 0.5 is the final rounding, and within 0.66 LSB plus 0.1% for any step below
1,000. In simulation of bursts with a 0.3-symbol timing offset, a frequency offset of 1e-4 cycles
per symbol, a random carrier phase and a random unitary Jones matrix, four passes reduce the error
energy about tenfold. Tau settles about 0.05 symbol later than the true offset, because the
linear interpolator moves the zero of the Mueller and Muller error.

Schedule
--------

The solver has four lanes, each a 16 x 12-bit signed multiplier with a 29-bit adder and
accumulator. Four saturating shifters form the mantissas, and a restoring divider yields six and
then five quotient bits in two cycles. The sums are launched by ``clk_half`` registers, so a path
from them has one ``clk_half`` period. Each such path ends at the first register after a shifter or
an adder (cycles 0, 1, 6 and 9).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - ``solve_start``: e_R, the timing step, a_P, a_F and the mask are registered
   * - 1
     - carrier products (lanes 0 and 1), R mantissas into the work registers
   * - 2
     - determinant products (lanes 0, 2 and 3), dfreq, dphase, C and S are registered
   * - 3
     - D, s_D, N, s_G and the skip decision
   * - 4, 5
     - quotient bits 10 to 5, then 4 to 0
   * - 6
     - the four m values, row X gradient mantissas into the work registers
   * - 7 to 9
     - row X step sums
   * - 10 to 12
     - row Y step sums, J_1 of row X
   * - 13, 14
     - row X rotation, J_1 of row Y
   * - 15, 16
     - row Y rotation
   * - 17
     - the new estimate is written and ``solve_busy`` falls
