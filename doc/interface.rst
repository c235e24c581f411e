=====================
Scoria-QRD interface
=====================

The top module ``qrd_top`` has an issue port and two 256-bit matrix-view
ports toward the core's register file, all on ``clk``, and an AXI4-Lite
register port on ``axi_clk``. The core issues a batch, streams its matrices
into the input port and receives the factors on the output port, each beat
with its register-file address. The arithmetic behind the results is given in
*Scoria-QRD specification*, and the reference model defines every output bit.

Every port uses valid and ready. A transfer takes place at a rising edge of
the port's clock at which both are high. The sender keeps valid and its
payload steady until the transfer, and the design does the same on
``mvo_*``, B and R. Every output of the design comes from a register, except
that ``axi_rst_n`` also forces ``s_axi_bvalid`` and ``s_axi_rvalid`` low
through a gate at the pins (see Resets).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz (1.01725 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 491.52 MHz (2.0345 ns), synchronous with ``clk``,
       every rising edge on a rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - AXI reset, active low
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1
     - ``clk``
     - issue handshake
   * - ``iss_mode``
     - in
     - 2
     - ``clk``
     - 00 QR, 01 Cholesky, 10 and 11 reserved
   * - ``iss_count``
     - in
     - 8
     - ``clk``
     - matrices in the batch, 0 means 256
   * - ``iss_base``
     - in
     - 10
     - ``clk``
     - register-file address of the batch's first output beat
   * - ``mvi_valid``, ``mvi_ready``
     - in, out
     - 1
     - ``clk``
     - input beat handshake
   * - ``mvi_data``
     - in
     - 256
     - ``clk``
     - input beat
   * - ``mvi_exp``
     - in
     - 6
     - ``clk``
     - exponent of the matrix, two's complement, read on its first beat
   * - ``mvo_valid``, ``mvo_ready``
     - out, in
     - 1
     - ``clk``
     - output beat handshake
   * - ``mvo_data``
     - out
     - 256
     - ``clk``
     - output beat
   * - ``mvo_addr``
     - out
     - 10
     - ``clk``
     - register-file address of the beat
   * - ``mvo_exp``
     - out
     - 12
     - ``clk``
     - [5:0] X_R, the exponent of R, and [11:6] X_U, the exponent of the
       inverse, both two's complement
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data channel
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - none
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - shift clock
     - scan chains

The AXI4-Lite port has no protection signals. Responses are OKAY (2'b00) or
SLVERR (2'b10).


Issue
=====

The design samples ``iss_mode``, ``iss_count`` and ``iss_base`` at the
issue handshake, and copies SIGMA for the batch at the same edge. A reserved
mode (10 or 11) is accepted, runs as QR and sets STATUS bit 1.

The design queues issued batches until each has started its last group. The
queue holds eight batches, and ``iss_ready`` is high in a cycle while at most
six wait to start their last group, not counting a batch issued at the edge
that opens the cycle. The core can therefore issue a batch while the previous
one is still streaming in. Outside reset ``iss_ready`` is high at the latest
two cycles after every earlier batch has started its last group. Batches
receive their input, run and return their output in issue order, and each
keeps its own mode, base and SIGMA copy to the end.


Matrix-view input
=================

A batch's matrices arrive in order, four beats for a QR matrix (8x4) and two
for a Gram matrix (4x4). Beat t of a matrix carries rows 2t and 2t + 1, and
lane j carries column j of both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``mvi_data``
     - Content (lane j = 0 to 3)
   * - [64j + 15 : 64j]
     - row 2t, column j, I
   * - [64j + 31 : 64j + 16]
     - row 2t, column j, Q
   * - [64j + 47 : 64j + 32]
     - row 2t + 1, column j, I
   * - [64j + 63 : 64j + 48]
     - row 2t + 1, column j, Q

Entries are 16-bit two's complement. ``mvi_exp`` is read on the first beat of
each matrix and ignored on the others. In Cholesky mode the core sends all
16 entries of G. The beats of the next batch follow those of the previous one
directly, and ``mvi_valid`` may be low between any two beats.

``mvi_ready`` is low in reset, while no issued batch waits for input beats,
and whenever the input banks cannot take the beat (the banks are full, or the
array's reads take the cycle). It may be low in any cycle. An accepted beat
is never lost outside reset.


Matrix-view output
==================

Every matrix leaves as two beats, beat 0 and then beat 1. Matrices leave in
batch order and batches in issue order. Beat b of matrix m of a batch has

    ``mvo_addr`` = (base + 2m + b) mod 1024,

with base the batch's ``iss_base``, and ``mvo_exp`` is the same on both
beats. Lane j of beat b carries tile rows 2b and 2b + 1 of column j.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``mvo_data``
     - Content (lane j = 0 to 3)
   * - [64j + 15 : 64j]
     - entry (2b, j), I
   * - [64j + 31 : 64j + 16]
     - entry (2b, j), Q
   * - [64j + 47 : 64j + 32]
     - entry (2b + 1, j), I
   * - [64j + 63 : 64j + 48]
     - entry (2b + 1, j), Q

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Entry (i, j)
     - I
     - Q
   * - i < j
     - Re R_ij, exponent X_R
     - Im R_ij, exponent X_R
   * - i = j
     - r_ii (real), exponent X_R
     - inverse diagonal (real), exponent X_U
   * - i > j
     - Re of inverse entry (i, j), exponent X_U
     - Im of inverse entry (i, j), exponent X_U

The inverse is sigma R^-H in QR mode and R^-H in Cholesky mode. An entry's
value is its 16-bit two's complement mantissa times 2^X.

Once ``mvo_valid`` is high it stays high, with data, address and exponent
steady, until ``mvo_ready`` takes the beat. The core may hold ``mvo_ready``
low for any time. The array keeps running, the output banks fill, no new
group starts, the input banks fill and ``mvi_ready`` falls. No result is
lost, and traffic resumes when ``mvo_ready`` rises.

With ``mvi_valid`` and ``mvo_ready`` high throughout and each batch issued
in time, the design returns one matrix every 12 ``clk`` cycles, sustained
across batches whose counts are multiples of D (the interleave depth in ID).
The last group of any other batch, its last count mod D matrices, takes a
whole group period (12D cycles).


Registers
=========

The registers are in the ``axi_clk`` domain unless stated. Address bits
[11:2] select a 32-bit register and bits [1:0] are ignored. ``s_axi_wstrb``
enables the bytes of a write, and bits not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5152_D0xx
     - [7:0] interleave depth D (0x06 in this build, at D = 6, so ID reads 0x5152_D006), [31:8] 0x5152D0
   * - 0x004
     - SIGMA
     - RW
     - 0
     - [15:0] mantissa sm (unsigned), [21:16] exponent se (two's complement).
       Sigma is sm * 2^se in the units of the input entries. Used in QR
       mode only.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] busy, set while a batch is issued and not yet fully output (core
       domain). [1] reserved mode, sticky, set within three ``clk`` cycles
       of the issue handshake of a batch with a reserved mode. [2]
       saturation, sticky, set when an output mantissa is clamped to 16 bits,
       at the latest one ``clk`` cycle after the beat that holds the clamped
       mantissa is first presented on ``mvo``.
   * - 0x00C
     - ERROR_CLEAR
     - WO
     - none
     - writing 1 to bit 1 or 2 clears that STATUS bit. Reads return 0.
   * - 0x010
     - BATCHES
     - RO
     - 0
     - batches fully output since core reset, 32-bit, wraps (core domain)
   * - 0x014
     - MATRICES
     - RO
     - 0
     - matrices fully output since core reset, 32-bit, wraps (core domain)

A batch or matrix is fully output when the last beat that belongs to it has
been taken on ``mvo``. The slave handles one write and one read at a time,
independently of each other. AW and W may arrive in either order or
together. Once it has taken a write's address or data, it takes no further
address or data until the cycle after that write's B handshake, and once it
has taken a read address, it takes no further one until the cycle after the
R handshake.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read of a register and a write to it in the same cycle
     - The read returns the value before the write. In general a read taken
       in the same cycle as, or before, the later of a write's AW and W
       handshakes returns the old value, a read taken after the write's B
       handshake returns the new one, and a read in between may return
       either.
   * - A read and a write to different registers
     - Independent, in any order. A write to ERROR_CLEAR counts as a write
       to STATUS.
   * - SIGMA written while batches run
     - Batches already issued keep their copy. A write whose
       ``s_axi_bvalid`` was asserted before the cycle in which ``iss_valid``
       rises is used by that batch. A write whose AW or W handshake comes
       after the issue handshake is used only by later batches. A write in
       between may be used by either.
   * - ERROR_CLEAR and a new event of the same STATUS bit in the same cycle
     - The bit stays set.
   * - BATCHES, MATRICES or STATUS busy read as a batch is issued or a batch
       or matrix completes
     - A read returns the value at its AR handshake. It counts every beat
       taken on ``mvo`` and every issue handshake up to and including that
       edge.
   * - Issue while a batch runs
     - Accepted while ``iss_ready`` is high (see Issue). The batch runs
       after the earlier ones.
   * - Input beats with no batch waiting for them
     - Not taken (``mvi_ready`` low) until a batch is issued.
   * - An input beat and the array's read on one input bank
     - The array's read goes first. The port sees ``mvi_ready`` low.
   * - A result write and a port read on one output bank
     - The result write goes first. The port sees a later ``mvo_valid``.
   * - Unmapped address (0x018 and above)
     - A read returns 0 with SLVERR. A write changes nothing and gets
       SLVERR.
   * - Write to ID, STATUS, BATCHES or MATRICES
     - Ignored, OKAY.
   * - ``s_axi_wstrb`` with some bytes off
     - Only the enabled bytes are written. With no byte enabled the write
       changes nothing and gets OKAY.


Resets
======

Each reset input is asynchronous to the design and acts through a
synchronizer, so both its assertion and its release take effect on clock
edges. The AXI valid outputs are the one exception (below). Both clocks must
run while a reset is low, because every register resets synchronously. A reset
pulse shorter than its minimum has no defined effect.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Reset
     - Clears
     - Survives
     - Minimum low
   * - ``rst_n`` alone
     - the core domain. Every batch issued and every beat and result in
       flight is lost, and no output of them appears later. BATCHES,
       MATRICES and STATUS busy read 0.
     - SIGMA and the STATUS sticky bits. The AXI port keeps working.
     - 8 ``clk`` cycles
   * - ``axi_rst_n`` alone
     - the AXI domain. SIGMA and the sticky bits clear, and a transfer in
       flight gets no response.
     - Batches already issued run to completion with their SIGMA copy.
       BATCHES and MATRICES keep counting.
     - 4 ``axi_clk`` cycles
   * - both
     - everything
     - nothing but ID
     - each its own, with any overlap and release order

No port accepts a transfer while the logic behind it is in reset. Each ready
output (``iss_ready``, ``mvi_ready``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``) falls one edge before the logic behind it resets, driven by
the synchronizer's output ahead of the registered copy, so no handshake
completes on the edge at which that logic resets. It stays low until at least
one cycle after the logic leaves reset. ``mvo_valid`` is low while the core
domain is in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall with
``axi_rst_n`` itself, as the AMBA AXI protocol specification (Reset) asks of a
slave, so both are low at every ``axi_clk`` edge that sees ``axi_rst_n`` low,
power-up included. They stay low until the AXI domain has left reset and
answers a new request. A B or R response that is waiting when ``axi_rst_n``
falls is withdrawn and never completes. A beat on ``mvo`` that is taken on the
edge at which the core domain enters reset counts as transferred. A transfer
that a master offers in the first cycle after a reset ends is taken once ready
rises, and is not lost.

A batch issued while the AXI domain is in reset takes whatever SIGMA holds at
its issue handshake, which is zero from the edge at which the AXI registers
reset until the next write. STATUS events that occur while the AXI domain is
in reset are not recorded.

Count a domain's clock edges from the first that samples its reset low. In
the core domain the ready outputs and ``mvo_valid`` are low after the third,
and the logic behind the ports resets at the fourth. A reset that falls just
before an edge may be sampled one edge later. From the first edge that
samples the reset high, ``iss_ready`` rises after the fourth and
``mvi_ready`` no earlier. ``axi_rst_n`` acts in the same way on the AXI ready
outputs, counted in ``axi_clk`` edges.

The minimum lengths follow from the depth that each reset must pass before
every register of its domain has seen it. In the core domain that is the two
synchronizer stages, the registered copy, and one register in each of the
four tile rows, since the reset passes south one tile row a cycle, seven
edges in all. One more cycle covers the asynchronous sample, which can miss the
first edge. With ``rst_n`` low for 8 ``clk`` cycles it is still low when tile
row 3 enters reset, so every register of the core domain is in reset in a
common cycle. Without that overlap a tile row that had not yet been reset
could pass rows south or results north into logic that had already left
reset. Every pipeline of the domain clears at its first reset edge, because
its valid registers reset and its data registers are then ignored, so the
length is set by the depth and not by the pipelines' lengths. The AXI domain
has the two synchronizer stages, the registered copy and the asynchronous
sample, which gives 4 ``axi_clk`` cycles (8 ``clk`` cycles).


Test ports
==========

In the ``shift`` mode ``scan_mode`` is high, ``scan_en`` is high while the
chains shift, and both clocks run at 5 ns. ``scan_en`` may change up to 2 ns
after a shift edge, and the next edge already shifts or captures with its new
value in every chain. ``scan_in[2j + x]`` and ``scan_out[2j + x]`` (x = 0, 1) are the
ends of loop x of tile column j, which runs south through the column's four
tiles and back north. ``scan_in[11:8]`` and ``scan_out[11:8]`` are the
strip's four chains. A chain never mixes the two clocks, so the ``axi_clk``
registers sit on strip chains of their own. ``scan_out`` has no defined value
in functional operation. With ``scan_mode`` high each reset input bypasses its
synchronizer and acts directly, so the tester controls it.
