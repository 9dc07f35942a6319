Interface
=========

The engine has five interfaces at the top: the spectrum input, the result
output, the register ring, the TAP and the scan ports. Every port of
``fte_top`` and ``fte_lane`` is listed here with its timing, followed by the
registers, the ring packets, the lane ports, the TAP and the memory BIST
status. Where two requests can meet on one address or resource, the outcome is
given in the last section.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``spec_valid``
     - in
     - 1
     - ``clk``
     - a spectrum sample is offered
   * - ``spec_data``
     - in
     - 16
     - ``clk``
     - sample, two's complement
   * - ``spec_last``
     - in
     - 1
     - ``clk``
     - the sample is the last of its column
   * - ``spec_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the sample; driven straight from a flop
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring flit from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring flit to the next node
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, up to 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low; must be asserted at power-up
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck`` rising
     - TAP mode select and data in
   * - ``tdo``, ``tdo_en``
     - out
     - 1, 1
     - ``tck`` falling
     - TAP data out and its output enable
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; held low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains; bits 3 to 0 are the top's chains, bit 4+3k+j is chain j of lane k

Port timing
~~~~~~~~~~~

Input and output delays are measured from the mean clock arrival at the
registers. The spectrum input and ``spec_ready`` have 65% of the ``clk``
period outside the engine, because the sensor deserializer sits across the
die. The result port has 45%. The ring, TAP and scan ports have 40% of their
own clock (scan ports of the 40 ns shift clock). The TAP samples ``tms`` and
``tdi`` on the rising edge of ``tck`` and changes ``tdo`` and ``tdo_en`` on
the falling edge.

Spectrum input
--------------

A sample is transferred on a rising edge of ``clk`` where ``spec_valid`` and
``spec_ready`` are both high. A column is 512 samples, the last one marked by
``spec_last``. The source may hold ``spec_valid`` low for any number of
cycles. The source may withdraw or change a sample before it is taken.
``spec_ready`` is low while the engine is in reset, while a column waits for
a free lane buffer, while the transform runs (about 560 cycles a column) and
whenever ``CTRL.RUN`` is 0 at a column boundary.

To keep the engine's rate of one column per 2,000 cycles, the source must
average at least 0.4 samples per cycle over a column, because the port is
closed for about 560 of those 2,000 cycles. This holds for resampler tables
whose ``INDEX[k]`` is at most about k + 140. Outputs that wait for later
samples lengthen the column by a cycle each. A source that offers one sample
every two cycles meets this.

Column length errors are handled so that the engine realigns on the next
column:

* A ``spec_last`` on sample n < 511 (counting from 0) ends the column. The
  column is padded with zero samples to 512 and its result carries the flag
  ``SHORT``.
* If sample 511 arrives without ``spec_last``, the column is processed with
  its 512 samples and carries the flag ``LONG``. The following samples are
  taken and dropped, up to and including the next one marked ``spec_last``.
  While the rest is dropped the port stays open whatever ``RUN`` is, and
  ``IDLE`` can be 1. ``rst_n`` ends the drop.

After ``rst_n`` the first sample taken starts a new column. A reset in the
middle of a column therefore gives one short column, flagged ``SHORT``, after
which the engine is aligned again.

Result output
-------------

A result is transferred on a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready`` is
low, ``res_data`` holds. Results leave in the order in which their columns
entered. Each column gives exactly one result, whatever its flags.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``THICKNESS``
     - final estimate, unsigned, 1/256 of a thickness unit
   * - 47:24
     - ``RESIDUAL``
     - bits 39:16 of the last iteration's sum of squared residuals
   * - 52:48
     - ``ITERATIONS``
     - number of estimate updates made, 0 to 31; the iteration that finds a zero divisor makes none
   * - 55:53
     -
     - zero
   * - 56
     - ``NOT_CONVERGED``
     - the iteration limit was reached with the step above tolerance
   * - 57
     - ``ZERO_DIVISOR``
     - the sum of squared Jacobians was zero; the fit stopped
   * - 58
     - ``SHORT``
     - the column ended early and was padded with zeros
   * - 59
     - ``LONG``
     - sample 511 had no ``spec_last``; the rest was dropped
   * - 60
     - ``TABLE_ORDER``
     - a resampler table index was below the one before it
   * - 61
     - ``FLAT_PEAK``
     - the peak refinement had no curvature; the offset was taken as 0
   * - 63:62
     -
     - zero

A stalled result port fills the engine from the output backwards: the
collector holds results, the lanes stop at their result stage, the dispatcher
finds no free buffer and ``spec_ready`` stays low. Nothing is lost, and the
engine resumes when ``res_ready`` returns.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses, reached over the ring.
Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5EF7_0100
     - engine identification
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: columns are taken
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0 ``IDLE``, bit 1 ``RUN``, bit 2 ``BIST``, bits 7:4 lane busy, bits 11:8 columns in flight. ``BIST`` is 1 from the start of a BIST run until its request ends, also after the run has finished. A column counts as in flight from its first sample until its result is released
   * - 0x0003
     - ``COUNT``
     - RO
     - 0
     - bits 15:0 columns taken, bits 31:16 results released, both modulo 65536. A column counts as taken from its first sample
   * - 0x0008
     - ``BIN_RANGE``
     - recipe
     - 0x00FE_0001
     - bits 7:0 ``LO``, bits 23:16 ``HI``, the bins searched for the peak
   * - 0x0009
     - ``SCALE``
     - recipe
     - 0x0000_0100
     - bits 15:0, start thickness per bin in 1/256 units of the thickness LSB
   * - 0x000A
     - ``TOLERANCE``
     - recipe
     - 0x0000_0001
     - bits 15:0, largest step, in thickness LSBs, that counts as converged
   * - 0x000B
     - ``MAX_ITER``
     - recipe
     - 0x0000_0010
     - bits 4:0, iteration limit; 0 acts as 1
   * - 0x000C
     - ``LANE_SEL``
     - RW
     - 0
     - bits 1:0, lane whose tables are read
   * - 0x1000 + i
     - resampler table
     - table
     -
     - entry i, i = 0 to 511
   * - 0x2000 + 2e + h
     - model table
     - table
     -
     - entry e, e = 0 to 511; h = 0 gives bits 31:0, h = 1 bits 63:32
   * - 0x3000 + t
     - trig table
     - table
     -
     - entry t, t = 0 to 255

``IDLE`` is 1 when no column is anywhere in the engine: none is being taken
at the spectrum port, resampled, transformed, searched, fitted or held for
the result port, and no memory BIST runs. ``IDLE`` is 0 while ``BIST`` is
1. With ``IDLE`` at 1 and no table access, no memory is enabled.

Access rules:

* ``ID``, ``CTRL``, ``STATUS``, ``COUNT`` and ``LANE_SEL`` can be accessed at
  any time.
* Recipe registers can be read at any time. They can be written only while
  ``RUN`` is 0 and ``IDLE`` is 1; otherwise the write is refused with status
  ``BUSY`` and nothing changes.
* Table entries can be read or written only while ``RUN`` is 0 and ``IDLE``
  is 1; otherwise the access is refused with ``BUSY`` and the memory is not
  touched. Writes to the model and trig tables go to all four lanes. Reads
  come from the lane in ``LANE_SEL``.
* An address not in the table above, or a write to a read-only register,
  gives status ``ERROR`` and changes nothing.

To change a recipe, software clears ``RUN``, waits for ``IDLE``, writes the
tables and registers, and sets ``RUN`` again. Columns already taken are always
processed with the recipe they started with.

Table contents are kept through ``rst_n``, ``ring_rst_n`` and ``trst_n``.
Recipe registers return to their reset values on ``rst_n``, so software
writes them again after a core reset. Memory BIST overwrites every table.

Table formats
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - field
   * - resampler, 512 x 32
     - 15:0, 24:16, 31:25
     - ``FRAC`` (unsigned, 1/65536), ``INDEX`` (0 to 511), ignored by the arithmetic, stored and read back
   * - model, 512 x 64
     - 15:0, 31:16, 47:32, 63:48
     - ``SLOPE`` (signed), ``OFFSET`` (phase, 1/65536 turn), ``AMP`` (signed), ignored by the arithmetic, stored and read back
   * - trig, 256 x 32
     - 15:0, 31:16
     - ``COS`` (signed), ``DSIN`` (signed)

The arithmetic that uses these fields is given in the specification. Resampler
indices must not decrease from one entry to the next. An entry whose index is
below the effective index of the entry before it is used with the earlier
index, and the column is flagged ``TABLE_ORDER``.

Register ring
-------------

The ring carries 16-bit flits. A packet is four flits on consecutive cycles
with ``ring_in_valid`` high. A flit sequence addressed to this node that
breaks off before four flits is dropped. Other sequences, broken or whole,
are forwarded as they arrive.

``ring_rst_n`` is released through a two-flop synchronizer, so the node
leaves reset on the second ``ring_clk`` edge after ``ring_rst_n`` rises. It
then takes and forwards no flit until it has seen an edge with
``ring_in_valid`` low, because it cannot tell where the packets of a run that
was under way at the release begin. Flits before that idle cycle are dropped,
so a request can start on the fourth edge after ``ring_rst_n`` rises at the
earliest. In test mode the synchronizer is bypassed and the node leaves reset
as ``ring_rst_n`` rises.

.. list-table:: Packet
   :header-rows: 1

   * - flit
     - request
     - response
   * - 0
     - bits 15:8 node, bits 7:6 kind (10 write, 01 read), bits 5:0 zero
     - bits 15:8 this node, bits 7:6 = 11, bits 5:4 status, bits 3:0 zero
   * - 1
     - register address
     - register address
   * - 2
     - write data bits 31:16
     - read data bits 31:16, else 0
   * - 3
     - write data bits 15:0
     - read data bits 15:0, else 0

The node number of ``fte_top`` is its parameter ``NODE_ID`` (0x21). The node
takes requests (kind 10 or 01) that carry its number. It forwards every other packet,
responses included, to ``ring_out_*`` one cycle later, or up to four cycles
later while it sends a response of its own. It starts a response only when
its forward buffer is empty and no forwarded packet is under way, so packets
on the ring are never broken up.

Every request taken gets exactly one response, with one of these statuses:

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 00
     - ``OK``
     - done; a read returns the data
   * - 01
     - ``BUSY``
     - refused and not done: the node already has an access outstanding, or the register rules above refuse it
   * - 10
     - ``RESET``
     - refused and not done: the core is in reset
   * - 11
     - ``ERROR``
     - refused and not done: unknown address or read-only register

The ring master keeps at most one access outstanding to the node. A second
request that arrives while one is outstanding is answered ``BUSY``. The node
holds one such refusal; a third request in that time is dropped without a
response.

An access crosses into the core through a request and acknowledge handshake.
The address, data and direction are held in registers without reset on the
ring side, and the core side acts only when its synchronized request has been
high for two consecutive cycles. Read data and status are held on the core
side in the same way. From the first flit of a request to the last flit of
its response takes about 14 ``ring_clk`` cycles. A request that meets an
outstanding access is answered ``BUSY`` even while the core is in reset.

Lane ports
----------

``fte_lane`` has these ports on the east half of its north edge. Every
``in_*``, ``res_*``, ``cfg_*`` and ``bist_*`` input is registered inside the
lane, and every such output comes from a lane flop. The top puts one register
stage beside each lane's pins in both directions. ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are never registered
on the way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the top's synchronized core reset, resynchronized in the lane; the lane ignores its inputs at the first two rising ``clk`` edges after ``rst_n`` rises and takes them from the third
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls, buffered straight from the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - the lane's three scan chains
   * - ``in_wr_valid``, ``in_wr_data``
     - in
     - 1, 16
     - one resampled sample, written to the buffer being filled
   * - ``in_start_valid``
     - in
     - 1
     - the start transfer of the next column
   * - ``in_start_value``, ``in_start_tag``, ``in_start_flags``
     - in
     - 24, 4, 4
     - start thickness, column tag, top flags (bits 58 to 61 of the result, in order)
   * - ``in_credit``
     - out
     - 1
     - one-cycle pulse for each spectrum buffer that becomes free
   * - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 1, 64, 4
     - the result word and its column tag, held while ``res_valid`` is high
   * - ``res_ack``
     - in
     - 1
     - acknowledge of the result
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - one-cycle configuration request
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle completion, with read data for a read
   * - ``bist_run``
     - in
     - 1
     - memory BIST of the lane runs while high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - BIST finished; fail bits for the model table, trig table and spectrum buffers 0 and 1

Column transfer. The lane has two spectrum buffers, both free after reset.
The top keeps a credit count for each lane, two after reset, takes one credit
before it sends a column and gets it back with each ``in_credit`` pulse. A
column is 512 ``in_wr_valid`` cycles, in sample order, with any gaps between
them; the lane fills its buffers alternately. The start transfer comes with
the column's last sample or any number of cycles after it, and start
transfers come in column order. The lane fits a buffer once it holds all 512 samples and the
start transfer. It frees the buffer when the fit's result has been loaded into
its result register.

Result handshake. The lane raises ``res_valid`` with ``res_data`` and
``res_tag``, and holds them until it sees ``res_ack`` high. It then lowers
``res_valid`` and raises it again for the next result only after it has seen
``res_ack`` low. The top raises ``res_ack`` after taking the result and lowers
it after it sees ``res_valid`` low. The four phases make the handshake
independent of the register stages on the way.

Configuration. The top sends at most one request at a time and waits for
``cfg_done`` from every lane it addressed. ``cfg_addr`` bit 11 selects the
model table (entry in bits 9:1, half in bit 0, as in the register map), bits
11:10 = 01 the trig table (entry in bits 7:0) and bits 11:10 = 00 the lane
registers: 0 ``TOLERANCE`` (reset 1), 1 ``MAX_ITER`` (reset 16), 2 lane
status (read only, bit 0 idle, bit 1 buffer 0 and bit 2 buffer 1 holding a
column, from its first sample until the buffer is freed). ``cfg_done`` follows a request
within eight cycles. The top sends table requests only while the engine is
idle.

BIST. The lane starts March C- on all four memories when ``bist_run`` rises,
raises ``bist_done`` when it ends, and holds ``bist_fail`` and ``bist_done``
until ``bist_run`` falls. Lowering ``bist_run`` during a run stops it within a
few cycles and returns the memories to their functional ports; their contents
are then undefined. The top raises ``bist_run`` only while the engine is idle.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Test-Logic-Reset selects ``IDCODE``. Instruction codes not listed
select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - function
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1F7E_0001
     - version 1, part 0xF7E0, manufacturer field 0, bit 0 set
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0
     -
   * - 0100
     - ``SCAN_MODE``
     - 1 bit, captures 0
     - ``test_mode`` is set at Update-IR and held until another instruction is updated, Test-Logic-Reset, ``trst_n`` or ``rst_n``
   * - 0101
     - ``MBIST_CTRL``
     - 1 bit, captures the current request
     - Update-DR with 1 requests memory BIST, with 0 ends it. A 1 while the request stands changes nothing. A new run needs the request ended first
   * - 0110
     - ``MBIST_STATUS``
     - 40 bits
     - captures the BIST status below

A BIST request waits until the engine is idle, holding the spectrum port
closed at the next column boundary, and then tests all 19 memories in
parallel with March C- at core speed. The engine takes no column while the
request stands. Ending the request returns the memories to function. A BIST
run overwrites every table, so software loads the tables again afterwards.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - bits
     - content
   * - 2m, 2m+1
     - memory m: done, fail
   * - 38
     - all 19 memories done
   * - 39
     - all done and none failed

Memory numbers m: 0 the resampler table, 1 and 2 transform memories 0 and 1,
then for lane k the model table 3+4k, the trig table 4+4k and spectrum
buffers 0 and 1 at 5+4k and 6+4k. The register reads all zeros until every memory is done, because the TAP
takes the held status only once it has synchronized bit 38.

``test_mode`` from ``SCAN_MODE`` switches the reset synchronizers to bypass
and the ring flops to ``clk``. The tester therefore holds ``rst_n`` and
``ring_rst_n`` high during scan, since a pulse on ``rst_n`` clears
``test_mode``. In capture, ``rst_n`` and ``ring_in_*`` must not change from
the last shift edge until after the capture edge, because their paths into
the core are timed against one shift period there, not one core period.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - all core logic at both levels, columns in flight, results not yet released, recipe registers, ``test_mode``
     - table contents, the ring node, the TAP state
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node: packets being taken or forwarded, the access outstanding on the ring side, the refusal
     - all core state
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP controller, the instruction (to ``IDCODE``), ``test_mode``, the BIST request
     - all core state but a running BIST

``rst_n`` is synchronized in assertion as well as release, so the core
enters reset on a clock edge and no memory pin changes near an edge. During
reset and until the first cycle after it ends, ``spec_ready`` and
``res_valid`` are low. After ``rst_n``, ``CTRL.RUN`` is 0, so the spectrum
port stays closed until software sets ``RUN``. A ring access in the first
cycle after ``rst_n`` ends is served normally.

An access under way at the ring bridge meets a reset as follows:

* ``ring_rst_n`` before the core side has acted: the access is not done. After
  the core side has acted: it is done, and no response is sent. In both cases
  the core side finishes its half of the handshake on its own.
* ``rst_n`` while the ring side waits for the core: the core side forgets the
  request, and acts on it once it leaves reset, so the access is done with the
  reset state of the registers as its starting point, and answered ``OK``.
  Because register and table accesses have no side effects on read and a
  repeated write leaves the same value, an access that the core had already
  done before the reset may be done a second time; the outcome is the same.
* A request that reaches the node while the core is in reset is answered
  ``RESET`` and not done.

``trst_n`` during a BIST run ends the request, which stops the run as if the
request had been cleared.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table or recipe write while columns run or ``RUN`` is 1
     - refused with ``BUSY``; the memory and registers are unchanged
   * - ``RUN`` cleared in the middle of a column
     - the column is taken to its end and processed; no new column starts
   * - no free lane buffer
     - the next column is not started; ``spec_ready`` stays low until a buffer is free
   * - result port stalled
     - as under Result output; no result is lost
   * - BIST requested while columns run
     - intake stops at the next column boundary, the BIST starts when the engine is idle
   * - second ring access while one is outstanding
     - answered ``BUSY``, or dropped if a refusal is already waiting
   * - ring access during ``rst_n``
     - answered ``RESET``
   * - a fit that does not converge
     - ends at ``MAX_ITER`` iterations with ``NOT_CONVERGED``
   * - sum of squared Jacobians zero
     - the fit ends with ``ZERO_DIVISOR`` and the current estimate
   * - two lanes finish in one cycle
     - both results are kept; release is in column order regardless
   * - ``SCAN_MODE`` updated while columns run
     - no protection: ``test_mode`` bypasses the reset synchronizers and switches the ring clock, so the tester enters it only with the engine idle
