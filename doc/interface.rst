santolina-ptr interface
=======================

The engine takes orders on two lanes from the session engine and answers each with one 32-bit decision on the
matching decision stream. Execution reports from the drop-copy handler move quantity from working to filled, or
cancel it. Software loads limits and positions, reads slots, sets the kill switch and reads counters through an
AXI4-Lite slave. We specify here what is visible at the ports and registers of ``ptr_top`` and at the ports of the
bank partition ``ptr_bank``. Field layouts and codes are those of ``rtl/ptr_pkg.sv``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, half the frequency of ``clk``, rising edges aligned with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs
   * - ``ord0_valid``, ``ord1_valid``
     - in
     - 1
     - ``clk``
     - an order is offered on the lane
   * - ``ord0_ready``, ``ord1_ready``
     - out
     - 1
     - ``clk``
     - the lane can take an order (registered)
   * - ``ord0_desc``, ``ord1_desc``
     - in
     - 128
     - ``clk``
     - order descriptor
   * - ``dec0_valid``, ``dec1_valid``
     - out
     - 1
     - ``clk``
     - a decision of the lane, for one cycle (no ready)
   * - ``dec0_data``, ``dec1_data``
     - out
     - 32
     - ``clk``
     - decision word
   * - ``exe_valid``
     - in
     - 1
     - ``clk``
     - an execution report is offered
   * - ``exe_ready``
     - out
     - 1
     - ``clk``
     - a report can be taken (registered)
   * - ``exe_data``
     - in
     - 96
     - ``clk``
     - execution report
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes of the write data
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response
   * - ``sts_kill``
     - out
     - 1
     - ``axi_clk``
     - kill switch (``CONTROL[0]``), registered
   * - ``sts_alarm``
     - out
     - 1
     - ``axi_clk``
     - OR of the ``ALARM`` bits, registered

A valid and ready transfer completes at a rising edge at which both are high. Once valid is high it must stay high,
with its data unchanged, until the transfer completes. The decision streams have no ready, and every decision must be
taken in the cycle it is offered. ``sts_kill`` and ``sts_alarm`` follow their registers within one ``axi_clk`` cycle.

Orders
------

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - tag
     - returned in the decision
   * - [31:24]
     - reserved
     - must be zero
   * - [63:32]
     - quantity
     - 32 bits, valid from 1 to 2^20 - 1
   * - [75:64]
     - slot A
     - slot of leg A
   * - [79:76]
     - reserved
     - must be zero
   * - [91:80]
     - slot B
     - slot of leg B for a spread, must be zero for a single order
   * - [95:92]
     - reserved
     - must be zero
   * - [99:96]
     - type
     - 1 single order, 2 calendar spread
   * - [100]
     - side
     - side of leg A, 0 buy, 1 sell
   * - [127:101]
     - reserved
     - must be zero

A single order has one leg, leg A, on slot A. A calendar spread has leg A on slot A with the given side and leg B on
slot B with the opposite side, both with the order's quantity.

The reserved mask of a single order (``DESC_RESERVED_SINGLE``) covers bits [127:101], [95:76] and [31:24], so a
nonzero slot B is rejected ``RESERVED``. The mask of a spread (``DESC_RESERVED_SPREAD``) covers bits [127:101],
[95:92], [79:76] and [31:24].

A slot number selects the bank with bits [2:0], the sub-bank with bit [3] and the row with bits [11:4].

Decode
~~~~~~

The top checks every order at decode, in this order. The first check that fails gives the reason, and the order is
rejected with failed leg 0 and without a bank visit. Its decision still leaves in the lane's order.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Reason
     - Name
     - Condition
   * - 1
     - ``BAD_TYPE``
     - type is neither 1 nor 2
   * - 2
     - ``RESERVED``
     - a bit of the type's reserved mask is set
   * - 3
     - ``BAD_QTY``
     - quantity is 0 or at least 2^20
   * - 4
     - ``SAME_SLOT``
     - a spread whose slot A equals slot B
   * - 5
     - ``KILLED``
     - the kill switch is set when the order is decoded

Leg checks
~~~~~~~~~~

A leg reads the slot's positions (filled long FL, filled short FS, working buy WB, working sell WS) and limits (long L,
short S, net N) and passes with its quantity q when all three of its conditions hold.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Leg
     - Side check
     - Net check, own side
     - Net check, other side
   * - buy
     - FL + WB + q <= L
     - FL - FS + WB + q <= N
     - FS - FL + WS <= N
   * - sell
     - FS + WS + q <= S
     - FS - FL + WS + q <= N
     - FL - FS + WB <= N

The sums are exact integers. With 32-bit fields they reach 2^33 + 2^20 - 3. A 34-bit signed adder would therefore
wrap on slots loaded near full scale and let such a leg pass. Any width that gives the exact outcome is allowed, for
example 35-bit signed sums.

The reason of a failing leg is the first that applies of ``PARITY`` (8), ``SIDE_LIMIT`` (6) and ``NET_LIMIT`` (7).
``NET_LIMIT`` covers both net checks. A passing leg adds q to its working field (WB for a buy, WS for a sell). A failing
leg changes nothing.

The limit word is checked for every leg. Bit 60 must equal the XOR of bits [59:0], and bits [63:61] are not checked.
On a mismatch the leg fails with ``PARITY``, reserves nothing, sets ``ALARM[1]`` and counts once in counter 7.

Decision
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - tag
     - the order's tag
   * - [24]
     - pass
     - 1 when every leg passed
   * - [25]
     - failed leg
     - 0 leg A, 1 leg B
   * - [29:26]
     - reason
     - reason code, 0 on a pass
   * - [31:30]
     - zero
     -

* A passing decision has reason 0 and failed leg 0.
* A spread with one failing leg names that leg and its reason, and the reservation of the passing leg is released.
* A spread with both legs failing names leg A and leg A's reason.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Raised by
   * - 0
     - ``NONE``
     - pass
   * - 1 to 5
     - see `Decode`_
     - decode, no bank visit
   * - 6
     - ``SIDE_LIMIT``
     - side check of a leg
   * - 7
     - ``NET_LIMIT``
     - net checks of a leg
   * - 8
     - ``PARITY``
     - parity error in the slot's limit word

Each lane returns its decisions in the order its orders were accepted, at most one per cycle. The two lanes are
independent of each other.

Rate and latency
~~~~~~~~~~~~~~~~

* With legs in different sub-banks, each lane takes one order per cycle. Two orders per cycle are therefore
  sustained.
* A sub-bank executes one leg per cycle, back-to-back legs on one slot included.
* An order without contention is decided within 13 cycles, counted as in :ref:`latency`.
* ``ordN_ready`` falls when the lane's skid buffer is full. That happens when an order waits in the top, either for a
  credit of one of its legs or because its lane has 32 orders without a decision.

Execution reports
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - slot
     -
   * - [35:16]
     - quantity
     - 1 to 2^20 - 1
   * - [49:48]
     - kind
     - 1 fill, 2 cancel
   * - [52]
     - side
     - 0 buy, 1 sell
   * - all others
     - reserved
     - must be zero (``EXE_RESERVED``)

A well-formed report counts in counter 4 and goes to its slot. A report whose kind is neither 1 nor 2, whose quantity
is 0 or which has a reserved bit set is malformed. It is taken and dropped, sets ``ALARM[2]`` and counts in
counter 5.

* A fill of q on the buy side subtracts q from WB and adds q to FL. On the sell side it subtracts q from WS and adds q
  to FS.
* A cancel of q subtracts q from the working field of its side.
* The release of a spread's passing leg subtracts its quantity from the working field of its side.

A field that would go below 0 or above 2^32 - 1 stays at that bound. Such a saturation sets ``ALARM[0]`` and counts once
in counter 6 for the request, however many of its fields saturated. Fills, cancels and releases do not read the limits.

AXI4-Lite slave
---------------

Transfers
~~~~~~~~~

* Responses are ``OKAY`` (0) and ``SLVERR`` (2). A byte address whose bits [1:0] are not zero is unmapped.
* A write is taken only with ``AWVALID`` and ``WVALID`` both high, and ``AWREADY`` and ``WREADY`` rise together.
* One write and one read are in progress at a time. No new write is taken before the ``B`` handshake of the last one,
  and no new read before its ``R`` handshake.
* ``WSTRB`` is honoured on every writable register. A byte whose strobe is low keeps its last value, which for
  ``SLOT_CMD`` is that byte of the last command written.
* An unmapped address answers ``SLVERR``, with read data 0, and a write there does nothing.
* A write to ``STATUS`` or to a counter is ignored and answers ``OKAY``.
* ``SLOT_CMD`` writes and counter reads are core-side transfers, and they are not taken while the core is in reset. In
  the ``clk`` edges of a core reset (see `Timing at the ports`_), none is taken after E+3, and a waiting one is taken
  at the first ``axi_clk`` edge from F+4 on, which is F+4 or F+5.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - [0] kill. Set by an AXI reset, and held at 1 while the core is in reset.
   * - 0x04
     - ``STATUS``
     - RO
     -
     - [0] core in reset, [1] alarm (OR of ``ALARM``), [2] command busy
   * - 0x08
     - ``ALARM``
     - W1C
     - 0x0
     - [0] saturation, [1] parity error, [2] dropped report. Sticky.
   * - 0x10
     - ``SLOT_CMD``
     - RW
     - 0x0
     - [11:0] slot, [18:16] command. A write starts the command, and a read returns the last value written, an
       unknown code included.
   * - 0x20
     - ``POS_FL``
     - RW
     - 0x0
     - filled long, 32 bits
   * - 0x24
     - ``POS_FS``
     - RW
     - 0x0
     - filled short, 32 bits
   * - 0x28
     - ``POS_WB``
     - RW
     - 0x0
     - working buy, 32 bits
   * - 0x2c
     - ``POS_WS``
     - RW
     - 0x0
     - working sell, 32 bits
   * - 0x30
     - ``LIMIT_LONG``
     - RW
     - 0x0
     - [19:0] long limit, [31:20] read as zero
   * - 0x34
     - ``LIMIT_SHORT``
     - RW
     - 0x0
     - [19:0] short limit, [31:20] read as zero
   * - 0x38
     - ``LIMIT_NET``
     - RW
     - 0x0
     - [19:0] net limit, [31:20] read as zero
   * - 0x3c
     - ``LIMIT_CHECK``
     - RW
     - 0x0
     - [3:0] bits [63:60] of the limit word for a raw load or from a read, [31:4] read as zero
   * - 0x40 to 0x5c
     - counters 0 to 7
     - RO
     - 0x0
     - 32 bits each, core side

Every register except the counters is on the AXI side. The other bits of ``CONTROL``, ``STATUS``, ``ALARM`` and
``SLOT_CMD`` read as zero. ``STATUS[2]`` is high from the cycle after a ``SLOT_CMD`` write is taken until its ``B``
response is offered. ``STATUS[0]`` reads 1 in a read whose ``AR`` handshake falls from E+5 to F+4 of a core reset, in
the ``clk`` edges of `Timing at the ports`_, and 0 otherwise.

Slot commands
~~~~~~~~~~~~~

A ``SLOT_CMD`` write names one slot and one command. Its ``B`` response is given once the bank has done the command,
and answers ``OKAY``. An unknown command code (0, 5, 6 or 7) answers ``SLVERR`` and nothing is done.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Command
     - Action
   * - 1
     - load limits
     - writes {parity, ``LIMIT_NET``, ``LIMIT_SHORT``, ``LIMIT_LONG``}, the bank making bit 60 and writing [63:61] as
       zero
   * - 2
     - load raw limit word
     - writes {``LIMIT_CHECK[3:0]``, ``LIMIT_NET``, ``LIMIT_SHORT``, ``LIMIT_LONG``} as given, so a wrong parity can be
       planted
   * - 3
     - load positions
     - writes ``POS_FL``, ``POS_FS``, ``POS_WB`` and ``POS_WS`` to the slot, all 128 bits in one issue
   * - 4
     - read slot
     - captures the four positions and the limit word in one issue into ``POS_*``, ``LIMIT_*`` and ``LIMIT_CHECK``,
       before the ``B`` response

A read does not check parity.

Counters
~~~~~~~~

Each counter is 32 bits wide, wraps, and is cleared by a core reset. A read crosses to the core and is answered when
the core acknowledges it. It returns the count as it stands just after the ``clk`` edge of its ``AR`` handshake, so it
includes every event counted at that edge or before. The last column gives the ``clk`` edge at which an event is
counted. Issue edges are those defined under `Bank partition ports`_.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Counter
     - Address
     - Counts
     - Counted at
   * - 0
     - 0x40
     - orders taken on lane 0, every handshake
     - 2 edges after the handshake
   * - 1
     - 0x44
     - orders taken on lane 1, every handshake
     - 2 edges after the handshake
   * - 2
     - 0x48
     - passing decisions, both lanes
     - the edge at which ``decN_valid`` rises
   * - 3
     - 0x4c
     - rejecting decisions, both lanes, decode rejections included
     - the edge at which ``decN_valid`` rises
   * - 4
     - 0x50
     - reports taken and sent to a bank
     - 2 edges after the handshake, if no report waits in the top
   * - 5
     - 0x54
     - reports dropped as malformed
     - 2 edges after the handshake, if no report waits in the top
   * - 6
     - 0x58
     - requests that saturated a position field
     - 4 edges after the request issues in its sub-bank
   * - 7
     - 0x5c
     - legs failed with a parity error
     - 4 edges after the leg issues, before the order's decision leaves

Where requests meet
-------------------

Every request on a slot (leg, fill, cancel, release, load or read) executes in one issue of the slot's sub-bank and
never part-way through another. The outcome of a set of requests is that of executing them one at a time in the
sub-bank's issue order, which is their order of arrival at the bank with ties going to lane 0, lane 1, reports and
service. The table gives what that means at the ports.

An order waits in the top while one of its legs has no credit or its lane has 32 orders without a decision. No credit
is short while, in each sub-bank that the order uses, the lane's legs without a decision number at most eight, the
order's own included. A report waits in the top while the report queue of its sub-bank has no credit. Outside a core
reset, ``exe_ready`` falls only while a report waits in the top for a credit.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - legs of the two lanes on one slot, handed over in the same cycle, no order of either lane waiting in the top
     - lane 0's leg executes first, also when the bank's queues hold a backlog
   * - legs of the two lanes on one slot, with an order of either lane waiting in the top
     - free
   * - consecutive orders of one lane on one slot
     - acceptance order
   * - legs A and B of one spread in one sub-bank
     - leg A first
   * - consecutive requests on one slot in one sub-bank
     - each sees every update before it, including the one issued in the previous cycle
   * - two reports on one slot
     - acceptance order
   * - an order leg and a fill or cancel on its slot
     - after the leg when the report is taken after the order's decision has left. Before the leg when the report is
       taken at least 3 cycles before the order and no report waits in the top. Otherwise free.
   * - an order leg and the release of an earlier spread's leg on its slot
     - after the release when the order is taken after the spread's decision has left, otherwise free
   * - the release of a spread's leg and a fill or cancel on its slot
     - after the release when the report is taken after the spread's decision has left, otherwise free
   * - a spread leg waiting for a pending entry and a younger leg of the other lane on its slot
     - free
   * - a limit load or position load and the legs on its slot
     - legs of an order taken after the command's ``B`` response execute on the new values. An order whose decision
       left before the ``SLOT_CMD`` write was taken executed on the old ones, and a position load replaces its
       reservation. Otherwise free.
   * - a position load and fills, cancels or releases on its slot
     - a report taken with no report waiting in the top before the ``SLOT_CMD`` write was taken executes before the
       load, and one taken after the ``B`` response after it. Otherwise free, and never torn. The slot holds the
       loaded value, either alone or with the report or release applied.
   * - a slot read and any request on its slot
     - the read shows every order whose decision left, and every report taken with no report waiting in the top,
       before the ``SLOT_CMD`` write was taken. It shows no order or report taken after the ``B`` response. Otherwise
       free, and never torn.
   * - the kill switch and orders
     - decided at decode. An order taken after the ``B`` response of a ``CONTROL`` write sees the new value. An order
       whose decision left before the write was taken sees the old one. Otherwise free.
   * - a counter read and its update
     - the count just after the edge of the ``AR`` handshake, as given under `Counters`_
   * - an ``ALARM`` clear and a new event of the same bit in one cycle
     - the bit stays set
   * - a ``CONTROL`` write of kill 0 while the core is in reset
     - kill stays 1
   * - a read of ``POS_*``, ``LIMIT_*`` or ``LIMIT_CHECK`` while a read slot command is in progress
     - free, and possibly a mix of old and new values
   * - an AXI read and write of one register in the same cycle
     - the read returns the old or the new value

Resets
------

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Both resets are asynchronous at their pins and are sampled by the clock of their domain. Let E be the first edge of that
clock that samples the reset low and F the first that samples it high again. A pin that changes right at an edge may
be sampled at that edge or the next. An output that changes at an edge holds its new value in the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Event
     - ``rst_n`` on ``clk``
     - ``axi_rst_n`` on ``axi_clk``
   * - last edge at which a transfer can be taken
     - E+3
     - E+2
   * - ready outputs fall
     - E+3
     - E+2
   * - valid outputs fall
     - E+4
     - E
   * - logic takes its reset value
     - E+4
     - E+3
   * - bank logic takes its reset value
     - E+6
     -
   * - ready outputs can rise
     - F+3
     - F+2
   * - first edge at which a transfer can be taken
     - F+4
     - F+3
   * - bank logic leaves reset
     - F+6
     -

The ready outputs are ``ord0_ready``, ``ord1_ready`` and ``exe_ready`` in the core and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` in the AXI domain. No port takes a transfer while the logic behind it is in
reset. Transfers taken from E+1 up to the last edge in the table are lost with the other orders and reports in
flight.

The valid outputs are ``dec0_valid`` and ``dec1_valid`` in the core and ``s_axi_bvalid`` and ``s_axi_rvalid`` in the
AXI domain. The two AXI valids sample ``axi_rst_n`` beside its synchronizer, so that they are low from the first edge
that samples it low, as AXI requires of a slave in reset. When the pin changes right at an edge they can fall one
edge before or after the other events of the AXI column.

Minimum length
~~~~~~~~~~~~~~

The clocks must run during a reset. ``rst_n`` must be low for at least 9 ``clk`` cycles and ``axi_rst_n`` for at least
4 ``axi_clk`` cycles (8 ``clk`` cycles). The lengths are derived in :doc:`plan`, section "Resets".

Effects
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core alone
     - * Orders and reports in flight are lost without decisions. Queues, credits, reorder buffers and the join unit
         are cleared.
       * Counters are cleared. Kill is set to 1 and held there until the core leaves reset. ``STATUS[0]`` is 1.
       * Positions become invalid. The SRAMs are not cleared and may hold reservations of lost orders. Limits keep
         their contents.
       * A ``SLOT_CMD`` write in progress ends with ``SLVERR``, and the bank may or may not have done the command.
       * A counter read in progress returns the count from before the clear, with ``OKAY``.
       * AXI-side registers other than ``CONTROL`` keep their values, and AXI-side accesses go on during the reset.
   * - AXI alone
     - * AXI-side registers take their reset values (kill 1, ``ALARM`` 0, data registers 0). ``sts_kill`` rises and
         ``sts_alarm`` falls.
       * Transactions in progress are dropped without a response. The master must be reset with the slave.
       * A command already passed to the core may or may not complete.
       * The core goes on. Orders decoded after kill is set are rejected ``KILLED``. Events during the reset are
         counted but do not reach ``ALARM``.
   * - both
     - Each acts as it does alone. Everything above is cleared or invalid, and no response is given for a transaction
       in progress.

Either reset clears both halves of the command and counter handshake between ``clk`` and ``axi_clk``. After an AXI
reset, a command that the core half has already passed to a bank is the exception. The core half waits for that bank's
response, drops it, and takes no new request before it. The next command after a reset of either domain therefore
runs exactly once.

After a core reset, software must load the positions of every slot in use before it clears kill, and should load its
limits again. Until kill is cleared every order is rejected ``KILLED``.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - order, first cycle ``ordN_ready`` is high after a core reset
     - taken, and decided ``KILLED`` unless kill was cleared after the reset
   * - report, first cycle ``exe_ready`` is high after a core reset
     - taken, and applied to its slot
   * - ``SLOT_CMD`` write or counter read, first edge at which it can be taken after a core reset (see `Transfers`_)
     - taken, and completed
   * - any AXI access, first cycle its ready is high after an AXI reset
     - taken, and answered

Bank partition ports
--------------------

Every bank port is on the spine edge. Inputs are registered at the bank's pins and outputs come straight from flops. A
request arrives at the bank at the edge at which its pin register takes it, and it issues at the edge at which its
sub-bank's issue register takes it. A leg or report can issue from 1 edge after it arrives, and a leg's result leaves 2
edges after it issues. Service requests that arrive in one edge issue with the releases first, in ascending order of
their pending entries, and the maintenance command after them. ``P`` is ``PENDING_SPREADS``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine center
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains
   * - ``leg_valid``
     - in
     - 4
     - one bit per leg slot (0 lane 0 leg A, 1 lane 0 leg B, 2 lane 1 leg A, 3 lane 1 leg B)
   * - ``leg_data``
     - in
     - 4 x 36
     - ``leg_t`` per leg slot, slot 0 in the low bits, shared by all banks
   * - ``exe_valid``
     - in
     - 1
     - a fill or cancel for this bank
   * - ``exe_data``
     - in
     - 31
     - ``exe_req_t``
   * - ``verdict_commit``
     - in
     - P
     - commit the spread leg holding each entry whose bit is set
   * - ``verdict_release``
     - in
     - P
     - release the spread leg holding each entry whose bit is set
   * - ``maint_valid``
     - in
     - 1
     - a maintenance command
   * - ``maint_op``
     - in
     - 3
     - command code
   * - ``maint_sub_bank``, ``maint_row``
     - in
     - 1, 8
     - the slot within the bank
   * - ``maint_data``
     - in
     - 64
     - command data
   * - ``maint_resp_valid``, ``maint_resp_last``
     - out
     - 1 each
     - a response beat, and the last beat of the command
   * - ``maint_resp_data``
     - out
     - 64
     - response data
   * - ``result_valid``
     - out
     - 2
     - one bit per sub-bank
   * - ``result_data``
     - out
     - 2 x 14
     - ``result_t`` per sub-bank, sub-bank 0 in the low bits (2 x (10 + log2 P) bits)
   * - ``credit_lane0``, ``credit_lane1``, ``credit_exe``
     - out
     - 2 each
     - one pulse per pop of the queue, bit = sub-bank
   * - ``status_event``
     - out
     - 4
     - [0] saturation in sub-bank 0, [1] in sub-bank 1, [2] parity error in sub-bank 0, [3] in sub-bank 1, each
       raised 2 edges after its request issues, which for a parity error is the edge of the leg's result

Every valid, verdict, credit and event bit is a pulse of one cycle per item.

Bank request formats
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Format
     - Field
     - Bits
     - Meaning
   * - ``leg_t``
     - ``sub_bank``
     - [35]
     -
   * -
     - ``row``
     - [34:27]
     -
   * -
     - ``side``
     - [26]
     - 0 buy, 1 sell
   * -
     - ``qty``
     - [25:6]
     - 1 to 2^20 - 1
   * -
     - ``spread``
     - [5]
     - the leg belongs to a spread and needs a pending entry
   * -
     - ``index``
     - [4:0]
     - reorder entry of the lane
   * - ``exe_req_t``
     - ``sub_bank``
     - [30]
     -
   * -
     - ``row``
     - [29:22]
     -
   * -
     - ``side``
     - [21]
     - 0 buy, 1 sell
   * -
     - ``cancel``
     - [20]
     - 0 fill, 1 cancel
   * -
     - ``qty``
     - [19:0]
     -
   * - ``result_t``
     - ``lane``
     - [13]
     -
   * -
     - ``index``
     - [12:8]
     - reorder entry of the lane
   * -
     - ``leg``
     - [7]
     - 0 leg A, 1 leg B
   * -
     - ``pass``
     - [6]
     -
   * -
     - ``check``
     - [5:4]
     - failed check (0 none, 1 side, 2 net, 3 parity)
   * -
     - ``entry``
     - [3:0]
     - pending entry of a spread leg, not defined for a single order

Bit positions of ``result_t`` are given for ``PENDING_SPREADS`` = 12. The entry field is 4 bits wide for any count
from 9 to 16. The legs of one cycle arrive in leg slot order, which gives lane 0 before lane 1 and leg A before leg B.
Only legs return results.

Spread legs and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

A spread leg holds its pending entry from its grant to its verdict, and its result names the entry. The top sends at
most one verdict for an entry, and only for a passed leg.

* When both legs passed, the top sends a commit for each leg's entry in its bank. The entry is freed.
* When one leg failed, the top sends a release for the passed leg's entry. The bank subtracts the quantity from the
  working field as a service request and frees the entry when that request issues. The release arrives with its
  verdict and can issue from 2 edges after it.
* A failed leg frees its own entry at execute and gets no verdict.

Maintenance
~~~~~~~~~~~

The top sends one maintenance command at a time over all banks and waits for its last beat before the next. Every
command but ``MAINT_POS_LOW`` takes one issue cycle of its sub-bank, and each can issue from 2 edges after it arrives.

.. list-table::
   :header-rows: 1
   :widths: 8 18 50 24

   * - Op
     - Name
     - Action
     - Response
   * - 1
     - ``MAINT_LIMIT_LOAD``
     - writes the limit word from data [59:0], the bank making bit 60 and zeros in [63:61]
     - one beat, last
   * - 2
     - ``MAINT_LIMIT_RAW``
     - writes the 64-bit data as given
     - one beat, last
   * - 3
     - ``MAINT_POS_LOW``
     - holds data {FS, FL} in the bank, nothing written
     - one beat, last
   * - 4
     - ``MAINT_POS_HIGH``
     - writes {data, held low half}, that is {WS, WB, FS, FL}, all 128 bits in one issue
     - one beat, last
   * - 5
     - ``MAINT_READ``
     - captures the row and the limit word in one issue
     - three beats: {FS, FL}, {WS, WB}, limit word, last on the third

The response data of a single beat carries nothing. The top always sends ``MAINT_POS_LOW`` and then ``MAINT_POS_HIGH``
for the same slot, so a fill between the two cannot tear the load. Op codes 0, 6 and 7 are never sent.

A position row holds FL in [31:0], FS in [63:32], WB in [95:64] and WS in [127:96]. The limit word holds the long limit
in [19:0], the short limit in [39:20], the net limit in [59:40] and the parity in bit 60.

Bank reset
~~~~~~~~~~

The top drives ``rst_n`` low for as long as its own logic is in reset, at least 9 cycles. The bank's logic takes its
reset value at the second edge that samples ``rst_n`` low. Legs that issue at the two edges before it return no
result, and earlier ones return theirs. While its logic is in reset a bank drives ``result_valid``, the credits,
``status_event`` and ``maint_resp_valid`` low, and the top sends it nothing.
