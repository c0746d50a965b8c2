Decoder
-------

The decoder (``u_decoder``) turns the tracker's soft symbols into data words. Each of the 32 channels first searches its symbol stream for the sync word, which fixes both the pairing of symbols and the carrier polarity. From then on the channel's symbols go in pairs into a pair FIFO. One engine serves all channels. It takes the pairs in order, runs a trellis step of the channel's Viterbi decoder for each, and every 32 steps traces back through the channel's survivors to release 32 decoded bits. A message of ``MESSAGE_WORDS`` words (W below) gives exactly W data words followed by one end event.

The model ``model/decoder.py`` reproduces every data word and end event bit for bit. Run ``python3 -m model.decoder`` to decode random noisy bursts through it and print the bit error counts.

Sync search
~~~~~~~~~~~

A channel is in one of four states: idle, searching, synced or ended. After reset every channel is idle. ``assign_valid`` puts the channel named by ``assign_channel`` into the searching state with its shift register and symbol count cleared. Symbols of idle and ended channels are ignored.

While a channel searches, the hard decision of each symbol (bit 3 of ``symbol_soft``) is shifted into a 16-bit register, the newest symbol in bit 0. When the register equals ``SYNC_WORD`` the channel is synced with normal polarity. When it equals the complement of ``SYNC_WORD`` the channel is synced with inverted polarity, and every later soft symbol s of the channel is used as 15 - s. Otherwise the 12-bit symbol count is incremented, and when it reaches ``SYNC_TIMEOUT`` the channel ends without data (``end_no_sync`` = 1). A ``SYNC_TIMEOUT`` of 0 acts as 4,096. Note that the register starts at zero, so a sync word that begins with symbols of 0 can be found before 16 symbols have arrived.

Once synced, the next symbol is the first of a pair (the 171 output) and the one after it the second. Each complete pair is queued with its pair number n, counted from 0. Pair number 32W + 5 is the last. The channel then ends and ignores its further symbols until it is assigned again.

A symbol is handled in the two cycles after it arrives. Its channel's entry is read in the first and written back in the second, and a pair goes into the FIFO in the third. An assignment is written in the second cycle after it arrives.

Each channel keeps 31 flops. The symbol count doubles as the pair number once the channel is synced. The branch metric uses only bits 3:1 of a soft symbol, so bits 2:0 of the shift register then hold bits 3:1 of the first symbol of a pair, with bit 3 set while it is held.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - searching
     - synced
   * - state
     - 2
     - 1
     - 2 (ended 3, idle 0)
   * - polarity
     - 1
     - 0
     - 1 when inverted
   * - shift
     - 16
     - hard decisions, newest in bit 0
     - bit 3 first symbol held, bits 2:0 its bits 3:1
   * - count
     - 12
     - symbols without sync
     - pair number

Pair FIFO
~~~~~~~~~

The pair FIFO holds 32 entries of 21 bits. An entry carries the channel, bits 3:1 of the two soft symbols after the polarity correction and the low six bits of the pair number, which select the survivor word and the metric layout. Four flags tell the engine what else to do:

.. list-table::
   :header-rows: 1

   * - flag
     - set on
     - effect
   * - first
     - pair 0
     - the old path metrics are taken as 0 for state 0 and 64 for the others
   * - traceback
     - pair numbers 63, 95, 127 and so on (n mod 32 = 31, n of 63 or more)
     - a 64-step traceback follows the step
   * - last
     - pair 32W + 5
     - a 38-step traceback follows the step, then the end event
   * - timeout
     - the symbol that reaches ``SYNC_TIMEOUT``
     - no step, only the end event with ``end_no_sync`` = 1

The engine can always keep up with the tracker. A symbol arrives at most every 6 cycles, a channel gives at most one pair in 8 samples (at ``DECIMATION`` = 1), and the engine needs on average 39 cycles a pair, tracebacks included. 32 channels at ``DECIMATION`` = 1 therefore load the engine for 156 of the 306 cycles of a sample, and the FIFO holds the 32 pairs that can arrive within one frame.

Trellis
~~~~~~~

A state holds the last six message bits, the newest in bit 0, so the state after message bit u is ((s << 1) | u) & 63. The expected symbols of a branch are those of ``model/code.py`` for the 7-bit register (s << 1) | u, in which generator bit 6 - i taps register bit i. For expected bits (c0, c1) and soft symbols (q0, q1) the branch metric is

.. code-block:: text

   d(c, q) = c ? (15 - q) >> 1 : q >> 1
   bm = d(c0, q0) + d(c1, q1)                (0 to 14)

Path metrics are 8-bit unsigned and wrap. New state n has the predecessors n >> 1 (lower) and (n >> 1) | 32 (upper). Both sums are formed modulo 256, and the upper predecessor survives only when the difference upper - lower, taken modulo 256, is 128 or more. Ties therefore go to the lower predecessor. The decision bit of state n is 1 when the upper predecessor survives.

The modulo comparison is exact because the two sums never differ by 128 or more. The two branches into a state expect complementary symbols, so their metrics add up to 14, and a new metric is at most 7 above the larger old one. After step k of the first five, every metric therefore lies between 0 and 64 + 7k. From the sixth step on, every state can be reached from the best one in six steps, so the metrics span at most 6 x 14 = 84. Two sums thus differ by at most 99 + 14. The model checks this on every comparison.

Metric word w of a channel holds states 4w to 4w + 3, state 4w + i in bits 8i + 7 to 8i. Before pair n it is stored at address 16c + r, where r is w rotated right by n mod 4 within four bits. The rotation lets every step write its new words over the old words that it has just read (see below). The decision word of pair n of channel c is written to survivor bank c / 8 at address 64 (c mod 8) + (n mod 64), with the decision of state n in bit n.

Step schedule
~~~~~~~~~~~~~

A step takes 37 cycles: one to take the entry from the FIFO and 36 for the step. Four butterflies (eight add-compare-select units) run on eight groups. Group t forms new states 8t to 8t + 7 from old states 4t to 4t + 3 and 32 + 4t to 35 + 4t, which are old words t and 8 + t. It writes new word 2t over old word t and new word 2t + 1 over old word 8 + t, at the same addresses, so the datapath holds only one old word and one result. In the word order this is a rotation by one bit, which the address rotation of the next pair undoes.

Cycle numbers below are the cycles in which the request is at the memory pins. Read data is in the wrapper's register two cycles after the read, and the lower word is then held for one cycle so that the butterflies see both words together.

.. list-table::
   :header-rows: 1

   * - step cycle
     - path metric memory
     - datapath
     - survivor bank
   * - 4t
     - read old word t
     -
     -
   * - 4t + 1
     - read old word 8 + t
     -
     -
   * - 4t + 2
     -
     - old word t held
     -
   * - 4t + 3
     -
     - group t, results and decisions registered
     -
   * - 4t + 6
     - write new word 2t
     -
     -
   * - 4t + 7
     - write new word 2t + 1
     -
     -
   * - 32
     -
     -
     - write the decision word

On the first pair of a channel no metric is read, and the initial metrics take the place of the read data. The memory port is busy in every cycle from 6 to 31, with reads in cycles 4t and 4t + 1 and writes in cycles 4t + 2 and 4t + 3 of the next group. The last write is in cycle 35, and the next step can take its entry in cycle 36.

Traceback
~~~~~~~~~

A traceback starts from state 0 at the step just made (pair n) and reads one decision word a cycle, for pairs n, n - 1 and so on. Each word moves the state back one step: with decision bit d of the current state s, the previous state is (s >> 1) | (d << 5). The decoded bit of a step is bit 0 of its state. The traceback after pair n = 32m + 31 reads 64 words, and the bits of the 32 oldest steps (pairs 32m - 32 to 32m - 1) form data word m - 1. The traceback after the last pair reads 38 words and releases pairs 32W - 32 to 32W - 1, the last word of the message. The six tail bits are not sent.

The first message bit of a word is placed in bit 31 and the last in bit 0, so bit 31 is the most significant bit of the chunk's first byte.

.. list-table::
   :header-rows: 1

   * - traceback cycle
     - event
   * - 0 to L - 1
     - read the decision word of pair n - k in cycle k (L is 64 or 38)
   * - 2 to L + 1
     - state update, decoded bit shifted into bit 31 of the data word
   * - L + 2
     - ``data_valid`` rises

Outputs
~~~~~~~

``data_valid`` with ``data_channel`` and ``data_word`` is held until ``data_ready`` is seen high, and the word counts as taken in that cycle. After the channel's last data word, ``end_valid`` with ``end_channel`` and ``end_no_sync`` = 0 is held in the same way until ``end_ready``. A sync timeout gives only the end event, with ``end_no_sync`` = 1. The engine waits during a handshake, so the pair FIFO fills meanwhile. Data words and end events of one channel come in the order of its pairs. Those of different channels come in the order in which their pairs entered the FIFO.

``decoder_idle`` is high when no symbol or assignment is being handled, the pair FIFO is empty and the engine has no step, traceback or handshake in progress. The BIST controller waits for it before BIST starts.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``clk``, ``rst_n``
     - in
     - core clock, ``datapath_rst_n``
   * - ``test_mode``
     - in
     - forces every clock gate open
   * - ``symbol_valid``, ``symbol_channel[4:0]``, ``symbol_soft[3:0]``
     - in
     - soft symbol pulse from the tracker, at most one every 6 cycles (bit 0 of ``symbol_soft`` is not used)
   * - ``assign_valid``, ``assign_channel[4:0]``
     - in
     - restarts the channel's sync search
   * - ``message_words[5:0]``, ``sync_timeout[11:0]``, ``sync_word[15:0]``
     - in
     - ``MESSAGE_WORDS``, ``SYNC_TIMEOUT`` and ``SYNC_WORD``
   * - ``data_valid``, ``data_channel[4:0]``, ``data_word[31:0]``
     - out
     - data word, held until ``data_ready``
   * - ``data_ready``
     - in
     - data word taken
   * - ``end_valid``, ``end_channel[4:0]``, ``end_no_sync``
     - out
     - end of a burst, held until ``end_ready``
   * - ``end_ready``
     - in
     - end event taken
   * - ``decoder_idle``
     - out
     - no work in progress
   * - ``bist_active``, ``bist_control``
     - in
     - BIST in progress, BIST pins of the memories
   * - ``bist_fail[4:0]``
     - out
     - bit 0 path metrics, bits 1 to 4 survivor banks 0 to 3

Clocks and memories
~~~~~~~~~~~~~~~~~~~

The decoder's root clock gate opens in the cycle after a symbol or an assignment arrives and closes once the decoder is idle again. Its enable is a flop on the free-running clock, and so are the 16 flops that take the symbol and the assignment. Behind the root gate, each channel's sync entry and each FIFO entry has a gate opened by its own write, and the step, butterfly, decision and traceback registers have gates of their own.

The path metric memory's clock runs during steps, and a survivor bank's clock during steps and tracebacks of its own channels. In BIST (``bist_active`` high) all five clocks run and the decoder selects no memory. The decoder must be idle when BIST starts, and BIST leaves the memories with test patterns, so the datapath reset that ends BIST also puts every channel back to idle.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - contents
   * - path metrics
     - ``u_metrics`` (``dongola_sram_512x32``)
     - channel c at addresses 16c to 16c + 15
   * - survivors
     - ``u_survivor0`` to ``u_survivor3`` (``dongola_sram_512x64``)
     - bank i holds channels 8i to 8i + 7, 64 decision words each

Special cases
~~~~~~~~~~~~~

The registers are used as they change, so change them only while no channel is busy. ``MESSAGE_WORDS`` must be 1 to 63.

When an assignment and a symbol of another channel arrive in the same cycle, the symbol waits one cycle. A symbol of the assigned channel itself is ignored when it arrives in the same cycle as the assignment or in the cycle after it. The channel manager never starts a channel that close to its assignment, so these rules only apply to stale symbols.

An assignment to a channel whose pairs are still queued restarts its search at once, and the queued pairs are still decoded. The channel manager avoids this because it reuses a channel only once its trailer is queued.

A symbol that would add an entry to a full FIFO is ignored, as if the tracker had not sent it, and the channel state is left unchanged. The channel still ends after 32W + 6 pairs, but its data words after the loss are wrong. No status bit records this, and the model does not reproduce it.

Verification
~~~~~~~~~~~~

``python3 -m model.decoder`` encodes random messages for 32 channels with ``model/code.py``, adds Gaussian noise to soft symbols placed at 7.5 +/- 6, interleaves the channels and decodes them. A burst whose sync word is hit by noise is not found, and its channel ends with ``end_no_sync``. The self-check fails if any bit is wrong or any sync word is missed at a noise sigma of 1.5 or less.

.. list-table::
   :header-rows: 1

   * - noise sigma
     - sync words missed (of 32)
     - bit errors
   * - 0.0
     - 0
     - 0 of 8,192
   * - 1.5
     - 0
     - 0 of 8,192
   * - 3.0
     - 10
     - 0 of 5,632
   * - 4.0
     - 20
     - 0 of 3,072
   * - 5.0
     - 27
     - 22 of 1,280

The unit testbench ``tests/unit/decoder_tb.sv`` drives the RTL with a case written by ``tests/unit/decoder_case.py``, which places each channel's symbols in its tracker slot of a 306-cycle frame and lets the model predict the results. The testbench stalls ``data_ready`` and ``end_ready`` at random and compares every data word and end event with the model, channel by channel. The cases cover 1 to 8 words a message, both polarities, sync timeouts, symbols of idle channels, reuse of a channel for several bursts, and assignments that meet symbols. A further run holds ``data_ready`` low until the pair FIFO is full and checks only that every channel still gives W words and one end event.
