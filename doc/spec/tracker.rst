Tracker
-------

The tracker (``u_tracker``) demodulates up to 32 bursts with one time-shared Costas engine. In every frame it updates each active channel once, with the next buffered sample of that channel. An update mixes the sample with the channel's NCO phasor, adds it to an integrate-and-dump decimator, and at the end of each decimated value runs the carrier loop, the AGC and the symbol-timing loop. Every fourth decimated value closes a symbol, which leaves the tracker as a 4-bit soft symbol for the decoder.

A channel's state is two 64-bit words (A and B) in the channel-state RAM ``u_state`` (``dongola_sram_256x64``). Channel c owns addresses 8c to 8c + 7 and uses 8c for word A and 8c + 1 for word B. The other six words of each channel are never written, and they read as whatever the RAM held at power-up, as do the words of a channel that was never started. The buffer index of each channel's next sample is kept in a 32-entry table of 11-bit flops.

The model ``model/tracker.py`` reproduces every soft symbol and every state word bit for bit. Run ``python3 -m model.tracker`` to pass bursts from ``model/burst.py`` through it and print the symbol error counts.

Timing pattern
~~~~~~~~~~~~~~

The timing loop learns the symbol timing from symbol transitions, and the preamble has none. Every burst therefore carries 32 alternating symbols, starting with bit 1, between the preamble and the sync word. ``model/burst.py`` generates this pattern by default. The sync word cannot be found inside the preamble, the pattern or across their boundaries, in either polarity.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - core clock, datapath reset, clock-gate test enable
   * - ``frame_wake``, ``frame_start``, ``frame_cycle[8:0]``
     - in
     - frame schedule
   * - ``active[31:0]``
     - in
     - channels to update, sampled in the ``frame_start`` cycle
   * - ``decimation[3:0]``, ``loop_gains[15:0]``
     - in
     - ``DECIMATION`` and ``LOOP_GAINS``, used as they change
   * - ``tracker_read``, ``tracker_address[10:0]``
     - out
     - sample buffer read, both from flops
   * - ``tracker_sample[23:0]``
     - in
     - {I, Q}, valid two cycles after ``tracker_read``
   * - ``init_valid``, ``init_channel[4:0]``, ``init_frequency[15:0]``, ``init_pointer[10:0]``
     - in
     - new channel from the channel manager, held until ``init_done``
   * - ``init_done``
     - out
     - one cycle, in the cycle in which word B of the new channel is written
   * - ``state_read``, ``state_address[7:0]``
     - in
     - register read of one state word (pulse, address held)
   * - ``state_valid``, ``state_data[63:0]``
     - out
     - the word read, valid while ``state_valid`` is high (one cycle)
   * - ``symbol_valid``, ``symbol_channel[4:0]``, ``symbol_soft[3:0]``
     - out
     - one soft symbol, pulse
   * - ``tracker_done``
     - out
     - level, high once the frame's updates have written back
   * - ``bist_active``, ``bist_control``, ``bist_fail[0:0]``
     - in, in, out
     - memory BIST (``BIST_FAIL`` bit 8)

Update schedule
~~~~~~~~~~~~~~~

The update of channel c starts in frame cycle 4 + 6c. Its sample is read from the buffer two cycles earlier, and the update takes 8 cycles from the read of word A to the write of word B. The table gives the update cycles. Note that the wrapper's read register loads at the end of the cycle after a read, so word A, read in cycle 0, is used in cycle 2, and word B, read in cycle 2, in cycle 4.

.. list-table::
   :header-rows: 1

   * - update cycle
     - state RAM
     - datapath
   * - -2
     -
     - ``tracker_read`` with the channel's pointer, pointer incremented
   * - 0
     - read word A
     - ``tracker_sample`` registered
   * - 2
     - read word B
     - word A registered, phasor lookup
   * - 3
     -
     - multiply for I
   * - 4
     -
     - word B registered, multiply for Q, next word A formed
   * - 5
     - write word A
     - decimator, AGC normalization
   * - 6
     -
     - Costas error, AGC vote, symbol and timing sums, soft symbol
   * - 7
     - write word B
     - ``symbol_valid`` when a symbol closed

Modulo 6 the updates use the RAM in slots 0, 2, 5 and 1. A register read is served in the first cycle in which no update uses the RAM, which during the updates means slot 3 or 4, so it waits at most 6 cycles. ``state_valid`` and ``state_data`` follow two cycles after the read. A read can return a word before or after the current frame's update of that channel.

``tracker_done`` falls after ``frame_start`` when any channel is active and rises two cycles after the last active channel's word B is written (at frame cycle 13 + 6c for a last active channel c, 199 at the latest). It stays high when no channel is active. Slots of inactive channels make no RAM or buffer access.

An init write is served once the frame's updates are done, either from frame cycle 210 on or between frames. The tracker writes word A in one cycle and word B in a later one, with register reads taking priority, and raises ``init_done`` in the cycle of the word B write. The pointer table entry is loaded with ``init_pointer`` when word A is written. A request made during a frame is therefore complete before the next frame, unless it arrives in the last few cycles before that frame's ``frame_wake``. The channel manager must not make the channel active before the next ``frame_start``, and the channel then reads its first sample at ``init_pointer`` whichever frame that is. Note that a frame ends before cycle 210 only when the detector is disabled, so with ``DETECT_EN`` = 0 an outstanding init waits for a pause between frames.

State words
~~~~~~~~~~~

A new channel starts with word A holding ``init_frequency`` times 16 in the frequency field and all other fields 0, and with word B all 0.

.. list-table:: Word A
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - phase
     - NCO phase, unsigned, one turn = 65,536
   * - 35:16
     - frequency
     - NCO step, two's complement, one turn a sample = 2^20
   * - 39:36
     - count
     - samples already added to the current decimated value
   * - 41:40
     - quarter
     - decimated value within the symbol, 0 to 3
   * - 45:42
     - shift
     - AGC shift, 0 to 15
   * - 48:46
     - votes
     - AGC vote count, two's complement, -3 to 3
   * - 63:49
     - 0
     -

.. list-table:: Word B
   :header-rows: 1

   * - bits
     - field
     - format
   * - 14:0
     - accumulator I
     - decimator, two's complement
   * - 29:15
     - accumulator Q
     - decimator, two's complement
   * - 36:30
     - carrier error
     - e, two's complement, left by the last dump, 0 otherwise
   * - 45:37
     - symbol sum
     - S, two's complement
   * - 54:46
     - timing sum
     - T, two's complement
   * - 56:55
     - AGC vote
     - 0 none, 1 up, 2 down, 3 fast, left by an update that closes a decimated value, 0 after every other update
   * - 61:57
     - timing accumulator
     - two's complement, -16 to 15
   * - 63:62
     - timing step
     - 0 none, 1 shorten, 2 lengthen, left by the update that closes a symbol, 0 after every other update

Mixer and decimator
~~~~~~~~~~~~~~~~~~~

The phasor (c, s) of a sample is looked up from phase bits 15:6 (see *Numeric formats*). The sample (x_i, x_q) is multiplied by the conjugate phasor:

- y_i = x_i c + x_q s
- y_q = x_q c - x_i s

Each product is rounded to p = (y >> 11) + y[10], where >> is an arithmetic shift, so p lies between -723 and 723.

The quarter count k and the timing step a of word B (+1 to shorten, -1 to lengthen, 0 otherwise) decide whether the sample ends a decimated value. With k' = k + a, the sample is the last of its decimated value when k' >= D - 1, where D is ``DECIMATION`` (0 acts as 1). The count then returns to 0 and the quarter is incremented modulo 4. Otherwise the count becomes k' + 1. A timing step therefore makes one decimated value D - 1 or D + 1 samples long, and a decimated value never exceeds 16 samples.

The decimator adds p to its accumulators. At the last sample of a decimated value the sums (d_i, d_q) are handed on and the accumulators restart at 0. They cannot overflow 15 bits.

AGC and carrier loop
~~~~~~~~~~~~~~~~~~~~

Each decimated value is normalized by the channel's AGC shift: v = d >> shift, saturated to -63 to 63. Every loop works on (v_i, v_q).

The Costas error is e = v_q when v_i >= 0 and -v_q otherwise. It is stored in word B and applied in the channel's next update, together with the NCO step:

- phase <- phase + frequency[19:4] + frequency[3] + (e << Kp), modulo 2^16
- frequency <- frequency + (e << Ki), modulo 2^20

The sample after a dump is still mixed with the uncorrected phase, so a correction reaches the phase one sample later.

The AGC keeps the larger magnitude of v_i and v_q between 16 and 31. Each decimated value leaves a vote in word B, which the next update applies to the shift and the vote count:

.. list-table::
   :header-rows: 1

   * - larger magnitude
     - vote
     - effect in the next update
   * - 63
     - fast
     - shift + 1 (at most 15), vote count 0
   * - 32 to 62
     - up
     - vote count + 1, or at a count of 3, shift + 1 and count 0, but at shift 15 an up vote changes nothing
   * - 16 to 31
     - none
     -
   * - 0 to 15
     - down
     - vote count - 1, or at a count of -3, shift - 1 and count 0, but at shift 0 a down vote changes nothing

The new shift is used from the second update after the vote. A new channel starts at shift 0 and reaches the level of a full-scale burst within about ten decimated values.

Symbol timing and soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four decimated values of a symbol build the symbol sum S and the timing sum T, which is the first half of the symbol less the second half:

.. list-table::
   :header-rows: 1

   * - quarter
     - symbol sum
     - timing sum
   * - 0
     - S = v_i
     - T = v_i
   * - 1
     - S = S + v_i
     - T = T + v_i
   * - 2
     - S = S + v_i
     - T = T - v_i
   * - 3
     - total = S + v_i, then S = 0
     - t = (T - v_i) >> Kt, then T = 0

In quarter 3 the timing error t is inverted bit by bit when the total is negative, and added to the timing accumulator, which saturates at -16 and 15. An accumulator of 8 or more asks for a shorter decimated value and loses 8. An accumulator of -8 or less asks for a longer one and gains 8. The step takes effect in the first decimated value of the next symbol. A positive error means that the symbol windows lie late, and one step moves them by one sample. During the preamble the timing error has zero mean, and the loop locks during the timing pattern.

The soft symbol is 7 - clamp(total >> Ks, -8, 7), so 0 is a certain bit 0 (+A) and 15 a certain bit 1 (-A). Bit 3 of the soft symbol is the hard decision. Note that the carrier loop can lock in either polarity, and the decoder resolves it from the sync word.

Loop gains
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``LOOP_GAINS`` bits
     - gain
     - reset value
   * - 3:0
     - Kp, carrier proportional shift
     - 7
   * - 7:4
     - Ki, carrier integral shift
     - 1
   * - 11:8
     - Kt, timing shift
     - 3
   * - 15:12
     - Ks, soft-decision shift
     - 4

The reset value of ``LOOP_GAINS`` is therefore 0x4317. The same gains serve ``DECIMATION`` = 10 and ``DECIMATION`` = 2, because the AGC fixes the level of the decimated values whatever D is.

Performance
~~~~~~~~~~~

A channel must lock on a burst when it starts at the first sample of the dwell in which the burst was found, with up to 1,024 samples of preamble or of noise before the burst, a frequency error up to half a bin (187.5 Hz), any carrier phase and any symbol timing. The table gives the model's results for bursts with noise of standard deviation 20 in each component, four bursts a row with random phase, timing and start. Every burst had its sync word found in the right place, and the errors are counted over the coded symbols after it.

.. list-table::
   :header-rows: 1

   * - D
     - amplitude
     - offsets (Hz)
     - sync words found
     - symbol errors
   * - 2
     - 30, 300, 2,000
     - -187.5, 0, 187.5
     - 36 of 36
     - 0 of 5,040
   * - 10
     - 30, 300, 2,000
     - -187.5, 0, 187.5
     - 36 of 36
     - 0 of 5,040

In a longer run of 30 bursts for each D, amplitude and offset of -187.5 or 187.5 Hz, every sync word was found. At D = 2 and amplitude 30, 6 of the 60 bursts had one or two symbol errors after the sync word, and all other bursts had none.

Clock gates and BIST
~~~~~~~~~~~~~~~~~~~~

The root gate of the tracker is enabled by a flop that is set by ``frame_wake``, a register read request, an init request or ``bist_active``, and cleared one cycle after the work ends. Below it, the engine gate is open from ``frame_start`` while any channel waits for its slot or any update is in flight. The stage registers are gated by the valid bit of their update cycle, each pointer table entry by its write, and the RAM clock by its accesses. More than 99% of the tracker's flops are behind a gate.

While ``bist_active`` is high the RAM clock gate is open and the tracker makes no functional RAM access. A pending register read waits until ``bist_active`` falls.

Verification
~~~~~~~~~~~~

The unit testbench ``tests/unit/tracker_tb.sv`` runs the RTL against a case written by ``python3 -m model.tracker --bench DIRECTORY D FRAMES SEED``. You build it with Verilator (``--binary --timing --assert``) from the tracker's files, the wrappers and the kit's cell and SRAM models, and name the case with ``+case=DIRECTORY``. A case holds eight bursts from amplitude 30 to 2,000 in one sample stream, 32 channels started at random lags of up to 2,047 samples, channels stopped and started again, inits in frames and between frames, and 150 register reads during and between frames. The testbench stands in for the sample buffer and the channel manager and compares every soft symbol and every state word read with the model.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - soft symbols
     - state reads
     - result
   * - D = 2, seed 1
     - 3,000
     - 11,206
     - 150
     - all equal the model
   * - D = 10, seed 2
     - 14,000
     - 11,020
     - 150
     - all equal the model

With ``+decimation_check`` the testbench needs no model. It writes BPSK samples of its own for four channels and runs them with ``LOOP_GAINS`` 0x4017 at ``DECIMATION`` 1 and then 0, and requires every soft symbol and state word to be equal in both runs, with each lengthen step at count 0 leaving the decimated value open. It sees 195 lengthen steps, 1,150 soft symbols and 9,608 state words.

The two model cases also pass on the tracker's own Yosys netlist. Synthesized alone, the tracker maps to 5,064 cells, of which 767 are flops and 47 clock gates, with no latch.
