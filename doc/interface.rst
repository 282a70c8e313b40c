Wimborne-SF interface specification
====================================

Wimborne-SF is the snoop filter of one home node. It tracks which of the 32
cores hold each of up to 8,192 lines (4 banks x 256 sets x ``WAYS`` ways, with
``WAYS`` = 8), answers every mesh request to the LLC tag pipeline, and recalls
lines from the cores when a set runs out of ways. This note gives what is seen
at the ports and registers of ``wsf_top``, fully enough to verify from. The
internal structure is in the Wimborne-SF design specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 909 ps (1.1 GHz); every functional port except ``reg_*``
       is on it
   * - ``core_rst_n``
     - in
     - active low, synchronous to ``core_clk``
   * - ``reg_clk``
     - in
     - register-port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - active low, synchronous to ``reg_clk``
   * - ``scan_en``
     - in
     - scan shift enable; held low in functional operation
   * - ``test_mode``
     - in
     - opens every clock gate; held low in functional operation
   * - ``scan_in[18:0]``
     - in
     - scan chain inputs (chains 0 to 15 in the banks, four each from
       ``u_bank0`` upwards, 16 and 17 on ``core_clk`` at the top, 18 on
       ``reg_clk``)
   * - ``scan_out[18:0]``
     - out
     - scan chain outputs

Every input is sampled by a flip-flop of its own clock at its first edge, and
every output leaves a flip-flop. All flip-flops have a synchronous reset or
none. In shift mode both clocks run at 10 ns. ``reg_rst_n`` must be held low
for at least two ``reg_clk`` cycles, and ``core_rst_n`` for at least 8 core
cycles (see Resets).

Mesh requests
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``mesh_req_valid``
     - 1
     - in
     - a request is offered
   * - ``mesh_req_ready``
     - 1
     - out
     - the block accepts a request in this cycle
   * - ``mesh_req_addr``
     - 33
     - in
     - line address ``A[32:0]``
   * - ``mesh_req_op``
     - 2
     - in
     - operation (table below)
   * - ``mesh_req_core``
     - 5
     - in
     - requesting core, 0 to 31
   * - ``mesh_req_txn``
     - 8
     - in
     - transaction tag, returned with the response

A request is accepted in a cycle in which ``mesh_req_valid`` and
``mesh_req_ready`` are both high. The offer may be withdrawn or changed while
ready is low. ``mesh_req_ready`` leaves a flip-flop and does not depend on
``mesh_req_valid`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - ``op``
     - name
     - meaning
   * - 0
     - ``RD_SHARED``
     - the core reads the line
   * - 1
     - ``RD_UNIQUE``
     - the core reads the line in order to write it
   * - 2
     - ``CLEAN_EVICT``
     - the core dropped a clean copy
   * - 3
     - ``WRITE_BACK``
     - the core evicts the line with its data

LLC responses
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``llc_rsp_valid``
     - 1
     - one response in this cycle
   * - ``llc_rsp_txn``
     - 8
     - the request's ``txn``
   * - ``llc_rsp_status``
     - 2
     - 0 ``HIT``, 1 ``MISS``, 2 ``RETRY`` (3 is not used)
   * - ``llc_rsp_state``
     - 2
     - the line's state before the request: 0 invalid, 1 shared, 2
       exclusive, 3 modified
   * - ``llc_rsp_sharers``
     - 32
     - the line's presence vector before the request (bit ``c`` for core
       ``c``)
   * - ``llc_rsp_err``
     - 1
     - the request met a set with a parity error and was not performed

The LLC tag pipeline takes a response in every cycle, so there is no ready.
Every request accepted since the last ``core_rst_n`` gets exactly one
response. A response with status ``HIT`` or ``MISS`` is final. ``RETRY`` means
that nothing was done and the home node must offer the request again.
``llc_rsp_state`` and ``llc_rsp_sharers`` are zero for a line that is not
tracked, for ``RETRY`` and for a response with ``err``.

Requests to one line are answered in the order they were accepted. Across
lines the order is free.

Line states and the next-state table
------------------------------------

The filter keeps one of four states for each tracked line, with a presence
vector ``P`` of the cores that may hold it. A line is tracked when it has a
valid way. Shared means that every core in ``P`` holds a clean copy.
Exclusive means that the single core in ``P`` holds the line clean and may
write it without telling the filter, as in MESI. Modified means that the single
core in ``P`` is the dirty owner. Because an exclusive owner may have written
silently, the home node must snoop the owner of an exclusive line exactly as
that of a modified one. The dirty-owner penalty of victim selection and
``snp_dirty`` follow the modified state only.

The table gives the status and the filter's next state for a request of core
``c`` that is performed (no recall conflict and no parity error).

.. list-table::
   :header-rows: 1

   * - operation
     - state before
     - status
     - next state
   * - ``RD_SHARED``
     - not tracked
     - ``MISS``
     - exclusive, ``P = {c}`` (allocated)
   * - ``RD_SHARED``
     - tracked, ``c`` not in ``P``
     - ``HIT``
     - shared, ``P + {c}``
   * - ``RD_SHARED``
     - tracked, ``c`` in ``P``
     - ``HIT``
     - unchanged
   * - ``RD_UNIQUE``
     - not tracked
     - ``MISS``
     - modified, ``P = {c}`` (allocated)
   * - ``RD_UNIQUE``
     - tracked
     - ``HIT``
     - modified, ``P = {c}``
   * - ``CLEAN_EVICT``, ``WRITE_BACK``
     - tracked, ``c`` in ``P``
     - ``HIT``
     - ``P - {c}``; invalid when ``P`` becomes empty or the line was
       exclusive or modified
   * - ``CLEAN_EVICT``, ``WRITE_BACK``
     - not tracked, or ``c`` not in ``P``
     - ``MISS``
     - unchanged

A ``RD_SHARED`` answered ``MISS`` grants the line exclusive, and one answered
``HIT`` grants it shared. The home node uses ``state`` and ``sharers`` to
downgrade or invalidate the other holders. The data of a ``WRITE_BACK`` is live
when it is answered ``HIT``, and in the one case of a ``MISS`` that the rules
for the mesh side give.

Allocation takes the lowest invalid way of the set. In a full set it evicts a
victim, chosen as the Wimborne-SF design specification describes (cost,
pseudo-LRU age, way number), and recalls that line. Pseudo-LRU is updated by
``RD_SHARED`` and ``RD_UNIQUE`` that are performed (hit or allocation), and by
nothing else.

Recalls and snoops
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``snp_valid``
     - 1
     - out
     - one recall snoop in this cycle
   * - ``snp_addr``
     - 33
     - out
     - line address of the victim
   * - ``snp_targets``
     - 32
     - out
     - cores to invalidate (the victim's presence vector)
   * - ``snp_dirty``
     - 1
     - out
     - the victim was modified
   * - ``snp_tag``
     - 7
     - out
     - recall tag ``{bank, slot}``, returned by the acknowledge
   * - ``snp_credit``
     - 1
     - in
     - the mesh stop freed one snoop buffer slot
   * - ``rcl_ack_valid``
     - 1
     - in
     - every target of a recall has invalidated
   * - ``rcl_ack_tag``
     - 7
     - in
     - the recall's ``snp_tag``

The snoop port starts with 8 credits after ``core_rst_n``. A snoop uses one, and
``snp_credit`` returns one. The block never sends a snoop without a credit. A
credit that would raise the count above 8 is dropped and counted in
``DROPS``.

A request meets these conditions in a fixed order: a parity error in its set
(``MISS`` with ``err``, see Errors), then a busy recall slot of its line, then
the lack of a free slot for a needed victim. The first that applies decides
the response.

A victim's line is held in a recall slot of its bank from the moment it is
chosen until its acknowledge. While the slot is busy:

- a ``RD_SHARED``, ``RD_UNIQUE`` or ``WRITE_BACK`` of that line is answered
  ``RETRY`` and changes nothing;
- a ``CLEAN_EVICT`` of that line is answered ``MISS`` and changes nothing.

A miss that needs a victim while its bank has no free slot (32 per bank) is
answered ``RETRY``. Each recall is sent exactly once. Its snoop leaves no
earlier than the response of the request that chose the victim.

An acknowledge counts only for a recall that has been sent (its snoop was on
``snp_valid`` in an earlier cycle or in the same cycle) and not yet
acknowledged. Any other (a duplicate, a tag never sent, a recall still
waiting for a credit) is dropped and counted in ``DROPS``. A counted
acknowledge frees the slot. A request accepted in or after the cycle of the
acknowledge never meets the slot as busy. A request whose response leaves
before the cycle of the acknowledge always does.

Throttle
--------

Recall-queue occupancy is the number of recalls that have been chosen and not
yet acknowledged (waiting for a credit or sent). A recall is counted from the
cycle in which the response of its request is on ``llc_rsp``. An acknowledge on
the port in cycle ``a`` removes its recall from the count seen in cycle
``a + 2``. A snoop credit is committed when the snoop is chosen, up to two
cycles before ``snp_valid``, and an extra credit is judged against the count
of credits not yet committed.

``mesh_req_ready`` in cycle ``t + 1`` is low whenever the occupancy seen in
cycle ``t`` is greater than ``THRESHOLD``. It is also low until the array
initialization has finished after ``core_rst_n``, and while a bank could not
take one more request. With prompt acknowledges and uniformly spread
addresses the bank condition costs less than 2 requests in 1,000 cycles on
average.

Throughput and latency
----------------------

- The block sustains one request per cycle with prompt acknowledges and
  credits: at least 998 accepted in every 1,000 cycles when the requests visit
  the four banks in turn, and at least 998 per 1,000 cycles on average with
  independent random addresses.
- Without contention, a response reaches ``llc_rsp`` at most 12 cycles after
  its request was accepted, and a recall snoop that needs no credit wait leaves
  in the same cycle as that response.
- Requests to one set are performed at most one in six cycles (the same-set
  interlock). A stream to one line (a hot lock) fills its bank's queue of 8,
  and because ready covers every bank, the whole ingress then runs at one
  request in six cycles (about 167 in 1,000 cycles). Other banks' requests
  already accepted keep their own pace.

Registers
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reg_req``
     - 1
     - in
     - access request (four-phase)
   * - ``reg_write``
     - 1
     - in
     - 1 for a write
   * - ``reg_addr``
     - 8
     - in
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_ack``
     - 1
     - out
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - 32
     - out
     - read data, valid while ``reg_ack`` is high after a read

The handshake is four-phase on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until
``reg_ack`` is high. It then lowers ``reg_req`` and may start the next access
once ``reg_ack`` is low again. ``reg_rdata`` loads the read data as ``reg_ack``
rises after a read and holds it until the next read, so after a write it keeps
the last value read. Only ``reg_wdata[7:0]`` is used, since no register field
is wider. Once the initialization has finished, ``reg_ack`` rises at the
third ``reg_clk`` edge after the one that first samples ``reg_req`` high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x57534608
     - [31:8] 0x575346, [7:0] ``WAYS``
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x00000004
     - [5:0] dirty-owner penalty
   * - 0x02
     - ``THRESHOLD``
     - read, write
     - 0x00000060
     - [7:0] occupancy above which ready is low
   * - 0x03
     - ``STATUS``
     - read
     - see fields
     - [0] initialization done, [1] ``mesh_req_ready``, [15:8] occupancy,
       [19:16] snoop credits not yet committed to a snoop
   * - 0x04
     - ``INJECT``
     - read, write
     - 0x00000000
     - [0] armed (clears itself once the write is corrupted), [1] mode (0
       parity, 1 population count), [3:2] bank
   * - 0x05
     - ``PARITY_LOG``
     - read
     - 0x00000000
     - first parity error: [0] valid, [2:1] bank, [10:3] set, [13:11] way
   * - 0x06
     - ``PARITY_COUNT``
     - read
     - 0x00000000
     - [15:0] requests that met a parity error, saturating
   * - 0x07
     - ``COUNT_LOG``
     - read
     - 0x00000000
     - first population-count error: fields as ``PARITY_LOG``
   * - 0x08
     - ``COUNT_COUNT``
     - read
     - 0x00000000
     - [15:0] requests that met a count error, saturating
   * - 0x09
     - ``DROPS``
     - read
     - 0x00000000
     - [15:0] dropped acknowledges, [31:16] dropped credits, each saturating
   * - 0x0A
     - ``CLEAR``
     - write
     - none
     - a write with bit 0 set clears registers 0x05 to 0x09; reads as zero
   * - 0x0B
     - ``ACCEPTED``
     - read
     - 0x00000000
     - [31:0] requests accepted, wrapping
   * - 0x0C
     - ``RETRIED``
     - read
     - 0x00000000
     - [31:0] ``RETRY`` responses, wrapping
   * - 0x0D
     - ``RECALLED``
     - read
     - 0x00000000
     - [31:0] recalls chosen, wrapping

When several banks log an error in one cycle, the log keeps the lowest bank
and the count grows by one for each request. A write to ``CLEAR`` takes
precedence over an error or a drop in the same cycle, which is then lost. A
write to ``INJECT`` takes precedence over the end of an injection in the same
cycle, and writing 0 to its bit 0 disarms it.

Bits outside a register's fields read as zero, and writes to them are
ignored. Reads of other addresses return zero, and writes to them or to
read-only registers are ignored. ``STATUS`` after reset reads 0x00080003 once
the initialization has finished (ready high, occupancy 0, 8 credits).

Errors and error injection
--------------------------

Each way word carries even parity. A request whose set has a parity error in
any way (valid or not) is not performed: the array, pseudo-LRU and recall slots
are left as they are, and the response has status ``MISS``, ``err`` set and
zero state and sharers. The set stays unusable, and is reported again on every
request, until the next ``core_rst_n`` rewrites the array. The home node must
treat ``err`` as a line that the filter cannot track: it grants no line and
keeps any write-back data. The first error is logged in ``PARITY_LOG`` (lowest
way) and every such request is counted in ``PARITY_COUNT``.

Each way also stores the population count of its presence vector, which is the
cost used for victim selection. A request that finds a stored count that
differs from its presence vector in any way (valid or not), in a set with good
parity, is performed normally with the stored count. The error is logged in
``COUNT_LOG`` and ``COUNT_COUNT``, and is corrected when that way's macro is
next written (each write rewrites both ways of the macro with fresh counts).
``err`` is not set.

A performed request writes the way whose tag it matches, whatever its status,
or the way that it allocates, even when the word does not change. An eviction
of a line that is not tracked writes nothing. Errors are logged and counted for
every request that meets them, ``RETRY`` included.

``INJECT`` corrupts the next array write of a performed request in the chosen
bank. Parity mode inverts the parity bit of the changed way. Count mode stores
the count plus one, modulo 64, with the parity recomputed. The armed bit clears
itself once the write is done.

Resets
------

``core_rst_n`` resets this home node's coherence state: the array, the
pseudo-LRU bits, the recall slots and queue, the credits and every register.
Requests accepted before it get no response. The mesh stop's snoop buffer,
credits and pending acknowledges are reset with it, and the cores' copies of
lines that the filter tracked are invalidated by the system reset that asserts
it. ``core_rst_n`` must be held low for at least 8 cycles. It acts at once on the
port flip-flops (``mesh_req_ready``, the request input register,
``llc_rsp_valid``, ``snp_valid`` and the ``snp_credit`` and ``rcl_ack`` input
registers), so no transfer is taken or given from its first cycle. The rest
of the block sees it through a short register pipeline (the top's west edge,
one register beside each bank and one inside it) and leaves reset 3 cycles
after it is released. Each bank then writes all 256 sets to invalid words
with good parity, which takes 256 cycles. ``mesh_req_ready`` stays low
until then. It is first high 261 cycles after the first cycle in which
``core_rst_n`` is high. ``snp_credit`` and ``rcl_ack_valid`` are ignored while
``core_rst_n`` is low and in the first cycle in which it is high.

With ``core_rst_n`` alone asserted, a register request is not acknowledged
until the core side has left reset and finished the initialization. The
core-side read-data register has no reset and loads only on a read, so a read
acknowledged just before a core reset returns the value read before it. A
write acknowledged across a core reset is lost with the reset. A core reset also
clears the core-side acknowledge, so ``reg_ack`` can fall while ``reg_req`` is
still high. The master then treats the access as not done, and a request
still held when the core leaves reset is performed once the initialization
has finished.

``reg_rst_n`` resets the ``reg_clk`` side only. While it is low the block
accepts no register request and ``reg_ack`` and ``reg_rdata`` are zero. The
core side sees the request fall and completes the handshake. A request raised
in the first ``reg_clk`` cycle after ``reg_rst_n`` is released is performed.

Rules for the mesh side
-----------------------

The mesh stop and cores must keep these rules, and the testbench's mesh model
obeys them.

- ``rcl_ack`` means that every target has invalidated. A target with a fill of
  that line outstanding that was answered ``HIT`` or ``MISS`` before the recall
  completes the fill first, then invalidates, then acknowledges. A request of
  the target that is still queued, or was answered ``RETRY``, must not delay the
  acknowledge.
- Dirty data travels with the snoop response, from the cache or from the
  write-back buffer. A core keeps its write-back buffer until its
  ``WRITE_BACK`` has a final answer (``HIT`` or ``MISS``). A ``WRITE_BACK``
  answered ``MISS`` carries no live data, since a recall or an invalidation
  took it, with one exception. While the home node still owes that core an
  invalidation or a downgrade of the line, it keeps the data of such a
  ``WRITE_BACK`` as that core's snoop data (the Murphi message model found the
  loss of the only copy otherwise).
- A core's snoop responses for one line reach the home node in the order they
  were sent, so recall data is never overtaken by a later response without
  data. ``snp_dirty`` is a hint only: an exclusive owner may hold dirty data
  while the recall goes out with ``snp_dirty`` low.
- Only a recall snoop waits behind a granted fill. A snoop of the home node
  itself is answered at once, and a recall that finds the line gone is
  answered at once without data.
- The home node serves reads of one line one at a time, in the order they were
  answered, and sends the snoops of the next read only after the previous fill
  has landed.
- A core must not request a line again until its eviction of that line
  (``CLEAN_EVICT`` or ``WRITE_BACK``) has had its final answer.
- Acknowledges and credits never wait for ``mesh_req_ready``.
- The request network may reorder requests of different cores, and the
  filter answers them in the order it accepts them.
