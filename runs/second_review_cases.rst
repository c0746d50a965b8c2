Second review: cases shown on flawed copies of the design
=========================================================

Rows 17 to 22 of *Design review* answer six cases from a second reading of the plan: symbol pairing and carrier polarity, a sidelobe taking the channel, a trailer lost to a full FIFO, the truncation bias of the detector products, the unflushed end of a message, and a repeated SPI access after ``spi_cs_n``. The design already handles each of them, so none was changed. To show that the tests named in the table would catch each failure, every case was put into a scratch clone of commit 7c01249 as the smallest RTL change that reproduces it, and the named unit testbench and the chip bench (``signoff run --only bench``) were run on it. Each file was restored before the next case.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 20 40

   * - row
     - flaw put in
     - test
     - result
   * - 17
     - the sync search accepts the sync word but not its complement
     - decoder unit bench; chip bench
     - caught in 9 of 9 decoder cases (``ERROR channel 22 end 1``) and by ``workload`` and ``review``
   * - 17
     - the first symbol after the sync word is taken as the second of a pair
     - decoder unit bench; chip bench
     - caught in 8 of 9 decoder cases (case 7 checks counts only) and by ``workload`` and ``review`` (``channel 3 chunk 1 is 8349e31220000000, expected 837cdfb92b000000``)
   * - 18
     - a candidate is not removed by a stronger one within K bins
     - channel manager unit bench; chip bench
     - caught in 12 of 12 seeds (``334 channel drops, model 333``) and by ``idle``, ``resets`` and ``review``
   * - 18
     - the duplicate test takes active channels only, not busy ones
     - channel manager unit bench; chip bench
     - **not caught** at 7c01249 (12 of 12 seeds and 13 of 13 bench items pass); caught after the new unit case below
   * - 19
     - a trailer that does not fit is dropped and its channel freed
     - message unit bench; chip bench
     - caught (``drop without a handshake``, ``no trailer waiting``) and by ``review`` (``6 chunks received, expected 7 by now``); ``reuse`` passes, because its trailers never meet a full FIFO
   * - 20
     - the detector lanes' dither is forced to 0
     - detector unit bench; chip bench
     - caught (``8192 mismatches``) and by 7 of 8 bench runs; also the model check, whose model without dither reads 0 and 1,536 for the two carrier phases
   * - 21
     - the end event follows the last pair without the final traceback
     - decoder unit bench; chip bench
     - caught in 9 of 9 decoder cases and by ``workload`` and ``review`` (``channel 0 chunk 1 is c000000000000000, expected 801325af10000000``)
   * - 22
     - the SPI request toggle is reset by ``spi_cs_n`` high
     - SPI unit bench; chip bench
     - caught (``6 requests, expected 3``, ``registers changed``) and by ``resets``; ``review`` passes

Each chip bench took 27 to 36 s of wall time here, 58 to 81 s summed over its eight runs, on a machine that was also running the flow.

New test
--------

A busy channel that is not active is one that has ended and whose trailer waits for room in the FIFO. No unit seed or bench run put a candidate near such a channel, so a duplicate test that skipped it passed everything. The channel manager unit bench now assigns a channel at bin 470, ends it without a release, offers a burst at bin 473 (which must be dropped), releases the channel in that dwell, and offers the burst again (which must be assigned). At 08e4776 the committed RTL passes all 12 seeds, and the flawed copy fails all 12 in the blocked dwell::

    ERROR frame 2561 cycle 14: header channel 8, model 7
    ERROR frame 2561 cycle 14: header samples
    ERROR frame 2561 cycle 15: assign channel

Model checks
------------

``tests/model/review_cases.py`` was run at 7c01249 and passed both cases. A burst of amplitude 59 reads 997 and 1,011 at opposite carrier phases with empty bins near 17, and a burst whose three sidelobes pass the threshold takes one channel at bin 100. The copies without dither and without the ranking fail as they must.

Not run
-------

The decoder variant whose final traceback releases one word too few was not run. The repeated access behind the ``resets`` failures of row 22 was not traced.
