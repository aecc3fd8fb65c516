Channel estimator
=================

The estimator (``dms_est`` with ``dms_fft``, ``dms_gram`` and ``dms_recip``)
takes the 128 chips of the captured TS0 midamble and solves the joint
least-squares problem for the 16-tap responses of up to eight co-channel
cells. It works on one
half-chip phase of the capture, runs a fixed number of block Gauss-Seidel
passes on the normal equations with FFT-based cyclic correlation, drops cells
that turn out to be weak, and writes the taps into one bank of the response
memory. This chapter is the reference for the RTL and for the bit-exact model
in ``model/est.py``.

Signal model
------------

Chip *n* of basic midamble code *m* is :math:`(1 - 2b_n)\,j^n`, where
:math:`b_n` is bit *n* of the code. The received chips are

.. math::

   y[n] = \sum_c \sum_{i=0}^{15} m_c[n - i]\, h_c[i] + \text{noise},
   \qquad n = 0 \dots 127,

with indexes taken modulo 128, so cell *c* reaches the chips through
:math:`A_c`, the first 16 columns of the circulant of its midamble.

The factor :math:`j^n` is removed first. With :math:`y'[n] = j^{-n} y[n]` and
:math:`h'_c[i] = j^{-i} h_c[i]` the codes become real sequences
:math:`s[n] = 1 - 2b_n`, and everything after the input rotation works with
real codes. The rotation swaps I and Q and negates with saturation, so -32768
becomes 32767.
The taps are rotated back, :math:`h_c[i] = j^i h'_c[i]`, when they are
written out.

Gauss-Seidel step
-----------------

With :math:`E` the spectrum of the residual and :math:`M_c` the spectrum of
cell *c*'s code, one step for cell *c* is:

1. :math:`t_c` is the first 16 outputs of :math:`\mathrm{IFFT}(E\,\overline{M_c})`,
   the cyclic correlation :math:`A_c^H e`.
2. The taps become :math:`h_c + G_c^{-1} t_c`.
3. :math:`E` is reduced by :math:`M_c\,\mathrm{FFT}(\Delta)`, where
   :math:`\Delta` is the change of the taps padded to 128 points.

Every pass visits the active cells in slot order. Since each step is the
exact minimisation over one cell's taps, the passes converge for any set of
codes. Note that the shorter step :math:`\mathrm{IFFT}(E / M_c)` truncated
to 16 taps is not this step. It is correct only for a code with a flat
spectrum, and with eight cells of binary codes it diverges.

:math:`G_c = A_c^H A_c` is the 16 by 16 Toeplitz matrix of lags 0 to 15 of the
code's periodic autocorrelation. For the real code
:math:`c[k] = \sum_n s[n]\,s[n+k] = 128 - 2d_k`, where :math:`d_k` counts the
chips at which the code and its rotation by *k* differ, so :math:`c[0] = 128`.
We invert :math:`T = G_c/128` by the Levinson-Trench recursion once a dwell.
The inverse :math:`B = T^{-1}` is real, symmetric and persymmetric, so 72
values describe it (row *i* from 0 to 7, column *l* from *i* to 15 - *i*).
Entry (*i*, *l*) is found by first swapping so that *i* <= *l*, then, if
*i* + *l* > 15, replacing (*i*, *l*) by (15 - *l*, 15 - *i*). Its index among
the 72 values is then *i* (16 - *i*) + *l*.

Convergence
~~~~~~~~~~~

Eight cells of 16 taps give 128 unknowns for 128 chips, so the joint
least-squares problem is square and its matrix has a condition number of 100
to several thousand for random binary codes. Gauss-Seidel reduces the fit
error quickly but approaches the least-squares taps themselves only slowly.
The model test (``model/test_est.py``) measures, on four random sets of
binary codes with exponential channels and 20 dB of noise, at a complex rms
of 8,000 (peaks near 16,384, where the AGC puts them) unless stated:

.. list-table::
   :header-rows: 1

   * - Case
     - Measure
     - Limit in the test
     - Measured
   * - 8 cells, 4 passes
     - :math:`\|A(h - h_{LS})\| / \|y\|`
     - 0.10, falling from pass 1 to 2 to 4
     - 0.056 to 0.082
   * - 8 cells, 4 passes
     - fixed point against floating-point Gauss-Seidel
     - 2% of the taps' norm
     - 0.8% to 1.0%
   * - 8 cells, 4 passes, rms 2,000
     - fixed point against floating-point Gauss-Seidel
     - 6% of the taps' norm
     - 3.1% to 3.8%
   * - 4 cells, 4 passes
     - :math:`\|h - h_{LS}\| / \|h_{LS}\|`
     - 0.15
     - 0.05 to 0.14
   * - 4 cells, 6 passes
     - :math:`\|h - h_{LS}\| / \|h_{LS}\|`
     - 0.09
     - 0.02 to 0.08
   * - 8 cells, shortcut step, no noise
     - fit error as above
     - must exceed 0.10 in three of four cases
     - exceeds it

With eight cells the tap error against :math:`h_{LS}` stays near 1 after four
passes, because :math:`h_{LS}` itself amplifies the noise by the condition
number. In the same four cases the estimator's taps differ from the true
channel by 0.32 to 0.43 of its norm after four passes, and the least-squares
taps by 0.47 to 18.

Pruning
~~~~~~~

When ``cfg_prune[15:0]`` is not zero, the tap energy
:math:`\sum_i |h_c[i]|^2` of every active cell is taken after each pass and
compared in the base-2 logarithm of ``dms_recip`` (eight fraction bits, see
below). A cell is pruned when its energy is zero or when
:math:`\log_2 E_{\max} - \log_2 E_c` exceeds ``cfg_prune[15:0]``, with
:math:`E_{\max}` the energy of the strongest active cell. The threshold is
therefore in 1/256 of a factor of two: 1280 prunes cells more than 5 binary
orders (15.1 dB) below the strongest. A pruned cell's response is written as
zero and its bit is set in ``est_pruned``. After every pass but the last its
contribution is added back to :math:`E` by a step with
:math:`\Delta = -h_c`, and it is skipped in the later passes. The strongest
cell is never pruned, except when every energy is zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - ``core_rst_n``
   * - ``est_start``
     - in
     - 1
     - start, one cycle, taken only while ``est_busy`` is low
   * - ``est_cells``
     - in
     - 4
     - cells, 0 to 8 (more is taken as 8)
   * - ``est_code``
     - in
     - 8 x 7
     - basic code *m* of each slot, slot 0 in bits 6:0
   * - ``est_phase``
     - in
     - 1
     - half-chip phase of the capture
   * - ``est_bank``
     - in
     - 1
     - response bank written
   * - ``cfg_passes``
     - in
     - 3
     - passes, 0 to 7 (0 writes zero responses)
   * - ``cfg_prune``
     - in
     - 32
     - pruning threshold in bits 15:0, 0 switches pruning off
   * - ``est_busy``
     - out
     - 1
     - from the cycle after ``est_start`` to the cycle before ``est_done``
   * - ``est_done``
     - out
     - 1
     - one cycle after the last response write
   * - ``est_pruned``
     - out
     - 8
     - pruned slots, valid from ``est_done`` to the next ``est_done``
   * - ``mid_rd_en``, ``mid_rd_addr``
     - out
     - 1, 8
     - read of ``u_mid``, data two cycles after the request
   * - ``mid_rd_data``
     - in
     - 32
     - ``{I[15:0], Q[15:0]}`` of sample ``mid_rd_addr``
   * - ``code_wr_req``, ``code_wr_addr``, ``code_wr_data``
     - in
     - 1, 9, 32
     - one 32-bit word of ``u_codes``, held until ``code_wr_done``
   * - ``code_wr_done``
     - out
     - 1
     - one cycle, the word is written
   * - ``resp_we``, ``resp_addr``, ``resp_wdata``
     - out
     - 1, 8, 32
     - ``u_resp`` port A, address ``{bank, slot[2:0], tap[3:0]}``

All outputs come from flops. A code word is written only while the estimator
is idle, so a request during an estimate waits until ``est_done``. When a
request and ``est_start`` arrive in the same idle cycle, ``est_start`` is
taken and the word is written after ``est_done``.

Reset
~~~~~

``rst_n`` returns the sequencer, the recursion and the transform engine to
idle at once. An estimate in progress is abandoned without ``est_done``, and
the response bank may hold part of its writes, so the dwell controller,
which is reset with it, must not hand that bank over. Every memory that an
estimate reads is written earlier in the same estimate (the taps of the
first pass are taken as zero, not read), so nothing carries over from an
abandoned estimate. ``u_codes`` is the exception: it is never cleared and
keeps the codes loaded at boot.

Numbers
-------

All values are two's complement. A rounded shift by *s* is
:math:`(v + 2^{s-1}) \gg s` with an arithmetic shift, and *sat16* clamps to
-32768 to 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - samples, spectra, bank values
     - 16-bit I and Q, ``{I, Q}`` in 32 bits
   * - twiddles
     - Q1.14, :math:`W_e = (\mathrm{round}(16384\cos(2\pi e/128)), \mathrm{round}(-16384\sin(2\pi e/128)))`
   * - code chips into the FFT
     - :math:`\pm 16384 + 0j`
   * - taps :math:`h'`
     - 16-bit I and Q, saturated to -32767 to 32767, in the units of the samples
   * - recursion values, :math:`B`
     - Q2.13 in 16 bits
   * - reciprocals
     - Q4.12 in 16 bits
   * - correlation lags :math:`c[k]`
     - 9-bit integer

The responses are in the units of the samples: a single cell with response
*h* and no noise gives :math:`y = m \circledast h` in the model. The spectra
are scaled so that this holds without a gain at the output.

Transform
~~~~~~~~~

The 128-point FFT is radix 2, decimation in time, in constant geometry. The
input is held in bit-reversed order, :math:`a[i] = x[\mathrm{rev}_7(i)]`, and
word *w* of a bank holds :math:`(a[2w], a[2w+1])`, the first value in bits
31:0. Stage *s* (0 to 6) reads word *k* and computes butterfly *k* with
:math:`W_e`, :math:`e = \lfloor k / 2^{6-s} \rfloor 2^{6-s}`:

.. math::

   a'[k] = \mathrm{sat16}\big(\mathrm{rnd}(2^{14} a + bW,\ 14 + \sigma_s)\big),
   \quad
   a'[k+64] = \mathrm{sat16}\big(\mathrm{rnd}(2^{14} a - bW,\ 14 + \sigma_s)\big),

with :math:`a = a[2k]`, :math:`b = a[2k+1]` and the product exact. The
inverse transform uses :math:`\overline{W_e}` and is not normalised.
:math:`\sigma_s` is 1 where the stage halves its outputs:

.. list-table::
   :header-rows: 1

   * - Transform
     - Stages that halve (:math:`\sigma_s = 1`)
     - Result
   * - received spectrum :math:`E` from :math:`y'`
     - 0, 2, 4, 6
     - FFT/16
   * - code spectrum :math:`M_c`
     - all
     - 128 FFT(s)
   * - change spectrum :math:`D`
     - 0
     - FFT/2
   * - correlation :math:`t` from :math:`Z`
     - 0 to 4
     - IFFT/32

Butterflies *k* and *k* + 1 (*k* even) write words *k*/2 and 32 + *k*/2 of
the other bank, so the banks swap every stage and the output is in natural
order, word *w* holding bins 2\ *w* and 2\ *w* + 1. For the correlation only
outputs 0 to 15 are needed: stage 4 writes only words 0 to 31, stage 5 runs
butterflies 0 to 31 and stage 6 butterflies 0 to 15, both writing only the
first half. For the change spectrum the input words other than 4\ *r* are
zero, so stage 0 only halves :math:`\Delta` (rounded) into words 2\ *r* and
32 + 2\ *r* and leaves zeros in the others. The estimator writes these words
itself while the rows run.

The complex product uses three multiplications (Duhamel and Mou,
"Algorithmes de filtrage de petite longueur", section 3, algorithm (a1)):
:math:`k_1 = c(b_r + b_i)`, :math:`k_2 = b_r(d - c)`, :math:`k_3 = b_i(c + d)`,
giving :math:`k_1 - k_3` and :math:`k_1 + k_2` for :math:`(b_r + jb_i)(c + jd)`.
The three multipliers are 17 by 16 bits.

The same butterfly forms the bin-wise products with
:math:`2^{10}` in place of :math:`2^{14}`:

.. math::

   E'[k] = \mathrm{sat16}\big(\mathrm{rnd}(2^{10} E[k] - M_c[k] D[k],\ 10)\big),
   \qquad
   Z[k] = \mathrm{sat16}\big(\mathrm{rnd}(E'[k]\,\overline{M_n[k]},\ 11)\big),

where :math:`\overline{M}` negates Q with saturation and *n* is the next cell
to be stepped. The first product of a dwell uses :math:`D = 0`.

Tap update
~~~~~~~~~~

With :math:`t` the first 16 outputs of the correlation transform,

.. math::

   \Delta_i = \mathrm{sat16}\Big(\mathrm{rnd}\big(\textstyle\sum_l B[i][l]\, t_l,\ 14\big)\Big),
   \quad
   h'_{\text{new}} = \mathrm{sat}_{\pm 32767}(h' + \Delta),

for I and Q separately. The change written into the change transform is
:math:`h'_{\text{new}} - h'`.

Reciprocal and logarithm
~~~~~~~~~~~~~~~~~~~~~~~~

``dms_recip`` (instance ``u_recip_div``) is a logarithmic ROM divider. A
positive value *v* is normalised on its leading one at bit *p*, and the six
bits below it index a 64-entry table
:math:`L_i = \mathrm{round}(256 \log_2(1 + (i + 0.5)/64))`. The logarithm is
:math:`256p + L_i`, which is also what pruning compares.

For the reciprocal of a Q2.13 value *x* (raised to 1024, that is 1/8, if
smaller) we negate the logarithm, :math:`\nu = 3328 - (256p + L_i)`, and take
:math:`\mathrm{round}(4096 \cdot 2^{(4j+2)/256})` from a second table with
:math:`j` = bits 7:2 of :math:`\nu`. The entry is shifted by
:math:`\lfloor \nu / 256 \rfloor` (left, or right with rounding) and clamped to
32767, giving Q4.12. The largest relative error over the input range is
1.27%, from the two table quantisations. The error only slows the
convergence of the passes, because the fixed point of a Gauss-Seidel pass
does not depend on :math:`G_c^{-1}`.

Recursion
~~~~~~~~~

The model function ``levinson_trench`` fixes every rounding. With
:math:`\rho_k = c[k]/128` and :math:`y_0 = 1` in Q2.13 (8192):

1. :math:`y_1 = \alpha = -64\,c[1]`, :math:`\beta = 8192`.
2. For *k* = 1 to 14: :math:`\beta \leftarrow \mathrm{sat16}(\mathrm{rnd}(\mathrm{sat16}(8192 - \mathrm{rnd}(\alpha^2, 13))\,\beta, 13))`,
   :math:`\nu = \mathrm{sat16}(\mathrm{rnd}(2^{13} c[k+1] + \sum_{i=1}^{k} c[k+1-i]\,y_i,\ 7))`,
   :math:`\alpha = \mathrm{sat16}(-\mathrm{rnd}(\nu \cdot \mathrm{recip}(\beta), 12))`,
   then :math:`y_i \leftarrow \mathrm{sat16}(y_i + \mathrm{rnd}(\alpha\,y_{k+1-i}, 13))`
   for *i* = 1 to *k* from the old values, and :math:`y_{k+1} = \alpha`.
3. :math:`\delta = \mathrm{sat16}(\mathrm{rnd}(2^{20} + \sum_{i=1}^{15} c[i]\,y_i,\ 7))`,
   :math:`\gamma = \mathrm{recip}(\delta)`.
4. Along each diagonal *d* = 0 to 15, for *i* = 0 to :math:`\lfloor (15-d)/2 \rfloor`:
   :math:`S \leftarrow 2^{13} y_d` for *i* = 0, else
   :math:`S \leftarrow S + y_i y_{i+d} - y_{16-i}\,y_{16-i-d}`, and
   :math:`B[i][i+d] = \mathrm{sat16}(\mathrm{rnd}(\mathrm{sat16}(\mathrm{rnd}(S, 13))\,\gamma, 12))`.

Step 4 is Trench's recurrence with :math:`v = \gamma y` folded in, so each
value needs two products of *y* and one by :math:`\gamma`. Over 100 random
codes the product :math:`BT` differs from the identity by less than 0.03 in
every entry.

In the RTL (``dms_gram``, instance ``u_gram``) every operation of the
recursion is a product or a sum of products on the second lane (one 16 by
16 multiplier), followed by one shared rounding unit that
forms :math:`\mathrm{sat16}(b \pm \mathrm{rnd}(x, s))` with *b* one of 0, 8192
or the old :math:`y_i`, one pipeline stage behind the products. The constants :math:`2^{13} c[k+1]`, :math:`2^{20}`
and :math:`2^{13} y_d` enter the sums as products with :math:`y_0 = 8192`
and :math:`c[0] = 128`, which gives the same values. The recursion takes
about 855 cycles a cell, so it, not the code transforms, sets the pace of
the first part of the sequence.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Size
     - Word *a* holds
   * - ``u_fft0``, ``u_fft1`` (in ``u_fft``)
     - 64 x 64
     - transform values 2\ *a* (bits 31:0) and 2\ *a* + 1 (bits 63:32) of the array of the running stage
   * - ``u_spec``
     - 512 x 64
     - :math:`M_c` bins 2\ *w* and 2\ *w* + 1 at *a* = 64\ *c* + *w*
   * - ``u_recip``
     - 512 x 64
     - values 2\ *j* and 2\ *j* + 1 of cell *c*'s 72 at *a* = 36\ *c* + *j*, each as ``{B, 16'h0000}``
   * - ``u_codes``
     - 256 x 64
     - chips 0 to 63 of code *m* at *a* = 2\ *m*, chips 64 to 127 at 2\ *m* + 1, chip *n* in bit *n* mod 64, 1 for -1
   * - ``u_resid``
     - 256 x 32
     - :math:`E[a]` for *a* < 128, :math:`h'_c[i]` at *a* = 128 + 16\ *c* + *i*
   * - ``u_mid`` (read only)
     - 256 x 32
     - sample *a* of the capture, chip *n* of phase *p* at 2\ *n* + *p*
   * - ``u_resp`` port A (write only)
     - 256 x 32
     - :math:`h_c[i]` at ``{bank, c, i}``

``u_resid`` does not keep the received spectrum :math:`Y` beside :math:`E`.
:math:`E` starts as :math:`Y`, nothing reads :math:`Y` later, and the upper
half holds the taps, which would otherwise need 4,096 flops.

``code_wr_addr`` is the ring's word address within the code block: word
``code_wr_addr[8:1]`` of ``u_codes``, bits 31:0 for ``code_wr_addr[0]`` = 0
and 63:32 for 1. ``u_codes`` is loaded at boot and is never cleared, so its
contents survive a core soft reset.

Sequence and cycles
-------------------

After ``est_start`` the estimator:

1. Transforms each slot's code into ``u_spec``. Stage 0 takes the chips from
   a 128-bit code register. While stages 1 to 6 run, the code register
   rotates 128 times to count :math:`d_k`, and the recursion for that cell
   then runs on the second lane while the next code is transformed.
2. Transforms the received chips of ``est_phase`` into :math:`E`. Stage 0
   reads ``u_mid`` directly, two samples a butterfly, and stage 6 writes
   ``u_resid`` at one bin a cycle.
3. Forms :math:`Z` for the first cell. The last recursion may still run
   here and during the first correlation transform.
4. For each step: the correlation transform (7 stages), the 16 rows of
   :math:`B t`, one product a cycle on the transform engine's complex product
   (:math:`(t_r + jt_i)(B + 0j)`), with the tap update and stage 0 of the
   change transform written row by row, stages 1 to 6 of the change
   transform, and the merged update of :math:`E` with the product for the
   next cell. The merged step reads :math:`E[k]` and :math:`E[k+64]`, writes
   them back and reads four words of ``u_spec`` for every pair of bins, so it
   takes four cycles a pair. The last step of the last pass stops after the
   tap update.
5. After each pass with pruning on, it reads the taps of the active cells
   for their energies, decides, and adds back the pruned cells.
6. Writes all 128 words of the bank, zero for empty or pruned slots.

Cycles measured in the unit testbench from ``est_start`` to ``est_done``
(both counted), eight cells and four passes without pruning. The parts are
rounded, the total is exact:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - code spectra, 8 x 638, paced by the recursions alongside
     - 5,105
   * - received spectrum
     - 655
   * - first product and the wait for the last recursion
     - 792
   * - correlation transforms, 32 x 450
     - 14,400
   * - row products and tap updates, 32 x 278
     - 8,896
   * - change transforms, 31 x 460
     - 14,246
   * - merged updates and products, 31 x 280
     - 8,680
   * - response writes
     - 133
   * - total
     - 52,907 of 56,000

A transform stage of 64 butterflies takes 75 cycles: 64 reads and the
11-cycle drain, because the next stage reads the bank that this one writes.
Without the merged update the step would need another 128 cycles for the
separate product, 4,096 cycles in all, and the budget would not hold.

Verification
------------

The model (``model/est.py``) computes every value the RTL computes, and
``estimate()`` returns the 128 words that ``u_resp`` receives, the pruned
mask and the taps. ``code_store()`` builds the contents of ``u_codes`` and
``code_ring_words()`` the 512 words of the code load. ``model/test_est.py``
checks the transform against NumPy, the three-multiplication product, the
reciprocal error, the 72-value storage, the inverse against
:math:`T^{-1}`, the convergence figures above, pruning, and that the twiddle
and logarithm tables in the RTL are the model's.

``model/gen_est_vectors.py`` writes the cases below into
``tests/cases/est/``, all with the same 128 codes. ``eight``, ``prune`` and
``seven`` are at the AGC level (rms 8,000), ``loud`` at rms 14,000 and the
others at rms 2,000.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells
     - Passes
     - Phase
     - Pruning
     - Covers
     - Cycles
   * - ``eight``
     - 8
     - 4
     - 0
     - off
     - the budget case
     - 52,907
   * - ``prune``
     - 6
     - 4
     - 1
     - 1280
     - four cells pruned after the first pass, bank 1
     - 26,223
   * - ``three``
     - 3
     - 2
     - 1
     - off
     - fewer cells and passes
     - 10,740
   * - ``single``
     - 1
     - 3
     - 0
     - 2000
     - one cell, which is never pruned
     - 6,088
   * - ``empty``
     - 0
     - 4
     - 1
     - off
     - all responses zero
     - 1,077
   * - ``nopass``
     - 5
     - 0
     - 0
     - off
     - responses zero, recursions finish before ``est_done``
     - 4,483
   * - ``seven``
     - 7
     - 7
     - 1
     - 1500
     - three cells pruned over several passes
     - 54,934
   * - ``loud``
     - 8
     - 4
     - 0
     - off
     - samples up to 31,767 (rms 14,000), saturation inside the transforms
     - 52,907

The unit testbench ``tests/unit/est/tb_est.sv`` loads the 128 codes through
the code port, runs the cases, compares every word of the response bank and
the pruned mask, and prints ``FIGURE estimate_cycles`` for each. It then
checks that a code write requested during an estimate waits for
``est_done``, resets the estimator in mid-estimate and runs ``prune`` again
from the codes loaded at boot. Three short resets follow in the fill of the
first inverse, one cycle apart, each falling between two clock edges and held
for two edges, as a soft reset of a core stopped in mid-estimate arrives. Each
is followed by ``single``, which stalls if a result of the recursion survived
the reset. One more reset is followed by ``empty``, which must then take
exactly as many cycles as after the other cases (1,077). With no cell, no code
spectrum runs before the received spectrum, so its transform stops at the last
stage only if the received spectrum sets that stage itself. Throughout the run
the bench also checks that no local clock gate of the estimator passes an edge
in the 16 idle cycles after each case, that the estimate and recursion gates
pass the edges of every reset, and that every merge gives the transform
engine exactly 256 operands, two for each bin.

The bench then covers the branches that the top-level bench cannot reach or
does not reach: ``eight`` started with ``est_cells`` = 15, which must give the
``eight`` vectors, 32 idle cycles with ``scan_en`` high, in which the open
gates must leave the estimator idle, and a silent midamble with one and with
two passes, which must give zero taps, all three cells pruned, and no add-back
after one pass but three after two. Each of these branches, and the no-pass
branches of ``empty`` and ``nopass``, is counted where the estimator takes it,
and the bench fails if one is never taken. ``tb_recip`` drives the divider
alone with every table index at every lead and checks each result against a
reference built from the two table formulas above, and ``tb_fft`` checks 2,512
butterflies of the operand port, among them the saturating conjugate of
-32768, against a plain reference.

The bench changes its inputs on the falling clock edge. Changed on the rising
edge, they reached the gated registers in the same edge under Verilator, and
no estimate started there. It passes bit-exactly in the team's four-state
simulator and in Verilator, and it fails when one expected word is changed.

Size
----

A trial synthesis of ``dms_est`` with its submodules at the slow corner
meets 8.33 ns in the synthesis estimate and gives the counts below, once
without and once with clock gates inferred for the registers that hold their
value. In the chip the banks' clock gates are instantiated in the RTL (*Plan*,
Power). The plan's 12,500 cells for the
estimator is not met. The recursion, which the plan did not have when it set
the figure, takes about 4,450 cells with its multiplier, and the transform
engine about 7,550, of which 3,650 are its three multipliers. The row product
already uses the engine's multipliers rather than a second lane of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - With clock gates
   * - ``dms_est`` logic
     - 8,203
     - 6,378
   * - ``dms_gram`` logic
     - 4,522
     - 3,273
   * - ``dms_gram`` 16 x 16 multiplier
     - 1,172
     - 1,177
   * - ``dms_fft`` logic, product combination and twiddle table
     - 4,260
     - 3,900
   * - ``dms_fft`` three 17 x 16 multipliers
     - 3,649
     - 3,655
   * - ``dms_recip``
     - 782
     - 775
   * - capture registers of the six memory wrappers
     - 489
     - 489
   * - total
     - 23,077
     - 19,647

The synthesized netlist without clock gates passes the unit testbench
bit-exactly in the four-state simulator, starting from unknown register
values, with the kit's cell models.
