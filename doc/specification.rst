Wimborne-SF design specification
=================================

Wimborne-SF is the snoop filter of one home node, hardened on ASAP7 at 909 ps
on the restricted cell list. It is built as four identical bank partitions
(``wsf_bank``, instances ``u_bank0`` to ``u_bank3`` from west to east) and a
top (``wsf_top``). What is seen at the ports and registers is in the
Wimborne-SF interface specification, and the placement of the partitions and
the clock plan in the Wimborne-SF floorplan and clocking notes. This note
gives the structure that the RTL, the constraints and the flow follow.

Data flow
---------

A line address ``A[32:0]`` maps to a bank, a set and a tag:

- bank = ``A[1:0]`` XOR the tag folded two bits at a time
  (``A[11:10] ^ A[13:12] ^ ... ^ A[31:30] ^ {0, A[32]}``);
- set = ``A[9:2] ^ A[17:10]``;
- tag = ``A[32:10]`` (23 bits).

Both hashes can be inverted from the tag, so the bank and set are not stored
and the line address of a victim is rebuilt from its bank, set and tag
(``wsf_pkg::addr_of``). The same line always reaches the same bank and set.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - stage
   * - 0
     - top, north
     - input register (``valid & ready``)
   * - 1
     - top, centre
     - hash, bank credit check, dispatch register
   * - 2
     - bank
     - input register, or bank queue when the bank is busy
   * - 3
     - bank
     - issue: SRAM address on a read slot
   * - 4
     - bank
     - RD: 512-bit read, tag compare and parity per way, registered
   * - 5
     - bank
     - CHK: way cost, recall-slot match, first compare level, population-count
       partial sums
   * - 6
     - bank
     - SEL: hit way or victim, action, response, registered beside the logic
   * - 7
     - bank
     - OUT: result register at the bank's pins; UPD builds the write words and
       acts on the population-count check
   * - 8
     - top, centre
     - merge register (one per bank); WR presents the write on a write slot
   * - 9
     - top, south or north
     - response or snoop output register

A bank alternates read and write slots, so it takes one request every two
cycles and four banks carry one per cycle. A request that finds its set still
between issue and write waits in the bank queue (the same-set interlock). There
is no bypass of array data and no other stall inside a bank, so one set takes
at most one request every six cycles.

With nothing else in flight, a request is answered 10 cycles after it is
accepted when it reaches the bank on a read slot, and 11 cycles after when it
waits one cycle for the next read slot. The slot phase of each bank is fixed
from the end of core reset, and the testbench holds every such request to the
latency of its bank's phase.

Array word
----------

Each way is one 64-bit word. Way ``w`` lives in macro ``w / 2``, in bits
``[63:0]`` for an even way and ``[127:64]`` for an odd one. At 8 ways a bank
has four 256x128 macros, and at 6 ways three.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [22:0]
     - tag
   * - [24:23]
     - state (0 invalid, 1 shared, 2 exclusive, 3 modified)
   * - [56:25]
     - presence vector
   * - [62:57]
     - population count of the presence vector
   * - [63]
     - even parity over the whole word

An invalid word after initialization is all zeros. A valid way always has a
nonzero presence vector, and the filter writes an invalid word (all zeros)
when the last core leaves. The macro has no write mask, so UPD builds the
128-bit word from the changed way and the other way of that macro, taken from
the held RD word with its count recomputed.

Bank interface
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - clock and synchronous reset
   * - ``req_valid``
     - 1
     - in
     - a request from the dispatch register
   * - ``req_set``, ``req_tag``
     - 8, 23
     - in
     - the request's set and tag
   * - ``req_op``, ``req_core``, ``req_txn``
     - 2, 5, 8
     - in
     - operation, core and transaction tag
   * - ``req_credit``
     - 1
     - out
     - one bank queue entry freed (the top holds 8 credits)
   * - ``res_valid``
     - 1
     - out
     - one result
   * - ``res_txn``, ``res_status``, ``res_state``, ``res_sharers``, ``res_err``
     - 8, 2, 2, 32, 1
     - out
     - the response, as on ``llc_rsp``
   * - ``res_rcl_valid``
     - 1
     - out
     - the result carries a recall
   * - ``res_rcl_slot``, ``res_rcl_set``, ``res_rcl_tag``
     - 5, 8, 23
     - out
     - the victim's slot, set and tag
   * - ``res_rcl_targets``, ``res_rcl_dirty``
     - 32, 1
     - out
     - the victim's presence vector, and whether it was modified
   * - ``res_credit``
     - 1
     - in
     - one merge entry freed at the top (the bank holds 6 credits)
   * - ``ack_valid``, ``ack_slot``
     - 1, 5
     - in
     - free this recall slot
   * - ``cfg_penalty``
     - 6
     - in
     - dirty-owner penalty
   * - ``cfg_inject_arm``, ``cfg_inject_count``
     - 1, 1
     - in
     - corrupt the next write; count mode when ``cfg_inject_count`` is set
   * - ``cfg_inject_done``
     - 1
     - out
     - one-cycle pulse when the corrupted write is issued
   * - ``log_parity``, ``log_count``
     - 1, 1
     - out
     - one-cycle pulse per request that met a parity or a count error
   * - ``log_set``, ``log_way``
     - 8, 3
     - out
     - set and lowest erroneous way of that request
   * - ``init_done``
     - 1
     - out
     - the 256-cycle initialization has finished
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - the bank's own scan chains

Every output leaves a flip-flop and every input enters one, so the partition
boundary carries no combinational path. A bank that has corrupted a write
injects again only after it has seen ``cfg_inject_arm`` low. The top drives the
pin low in the cycle after every ``cfg_inject_done``, also when an ``INJECT``
write in the cycle of the pulse keeps the register armed, and drives it from
the register again in the cycle after that. ``log_parity`` and ``log_count`` are never
high together: a count error is reported only in a set with good parity.

Bank queue and issue
--------------------

The bank queue holds 8 requests. In each read slot the bank issues the oldest
queued request whose set is neither in flight (issued and not yet written) nor
held by an older queued request, and only while it holds a merge credit. The
issue returns ``req_credit``. Requests to one set therefore issue in the order
they were accepted, while requests to other sets may pass a held one.

Victim selection
----------------

On a miss that allocates, the lowest invalid way is taken. In a full set each
way costs its stored population count, plus ``cfg_penalty`` when it is
modified. The cheapest way wins. Ties go to the oldest way by pseudo-LRU, whose
age is the number of the three tree bits on its path that point at it, and
then to the lowest way.

The pseudo-LRU tree has 7 bits per set in flip-flops. Node 0 is the root,
nodes 1 and 2 its children, and nodes 3 to 6 the leaves' parents; node ``n``
has children ``2n + 1`` and ``2n + 2``, and a bit of 0 points at the lower
child. A hit or an allocation of way ``w`` sets the three bits on its path to
point away from ``w``. At 6 or 7 ways the absent leaves are never chosen.

Recall slots and the recall queue
---------------------------------

Each bank owns 32 recall slots. A slot holds the victim's set and tag in
flip-flops and stays busy until the top frees it through ``ack_``. The recall
tag is ``{bank, slot}``, which is also the address of the entry in the
recall queue (128 entries in two 128x64 register-file macros: address and
dirty bit in one, targets in the other). The lowest free slot
is taken.

The top keeps two 128-bit maps: waiting (written, no credit yet) and
outstanding (sent, not acknowledged). Waiting entries are issued round robin
when a snoop credit is free. The round-robin pick loads a held register, which
drives the macros' read address, and the snoop register loads the read data
one cycle after the read. A recall from the merge goes
straight to the snoop register (the bypass) only when no entry is waiting, no
macro read is in flight and a credit is free. Otherwise it is written into the
macros and marked waiting. An acknowledge counts only for an outstanding
entry. It clears the entry and frees the bank's slot through ``ack_``.

Occupancy is a counter of the entries waiting or outstanding. The mesh ready is
a flip-flop loaded from the occupancy against ``THRESHOLD``, from the bank
credits (counting the requests that may be accepted in the same cycle and
those in the ingress), and from the initialization. A duplicate of that
flip-flop drives the internal enables, so the port flip-flop has one load.

Merge
-----

The top holds 6 merge entries per bank. In each cycle the merge takes the
oldest bank result (the lowest bank among results of one age), sends its response to the response register and its recall
to the recall queue, and returns ``res_credit`` to that bank. Age counts from
the result's arrival at the merge, not from the request's acceptance, so a later
request to a lower bank can delay an earlier one by a cycle.

Registers and clock domains
---------------------------

The register block is in the ``core_clk`` domain, in the top's west region.
The ``reg_clk`` side is a few flip-flops at the west edge, all reset by
``reg_rst_n``: the request register, a copy of ``reg_write``, ``reg_addr`` and
``reg_wdata[7:0]`` taken in every cycle, the acknowledge synchronizer and the
read data and acknowledge output registers. The request crosses to
``core_clk`` by a two-flop synchronizer. The copy of the access fields is
loaded on the same ``reg_clk`` edge as the request and is held stable by the
handshake until the acknowledge returns the same way. The core side takes it
as qualified data into its own flip-flops beside the synchronizer once, in the
cycle in which the synchronized request rises, and keeps it until the request
falls. A ``reg_rst_n`` that clears the copy while a request waits for the
initialization therefore cannot change the access. Once every bank has
finished its initialization, the core side performs the access in the next
cycle and then acknowledges. Only that short hop crosses the clocks. A
simulation assertion checks, in the cycle in which an access is performed,
that the fields it was taken with had not changed in the core cycle before
the take. A take that is never performed is not checked: a request held
through a core reset is taken again as the core side leaves reset, and the
master may end it and change the fields in that cycle.

Resets
------

``core_rst_n`` reaches the port flip-flops directly. Every other flip-flop of
the ``core_clk`` domain takes a registered copy: one stage at the top, one
copy per bank (feeding that bank's ``core_rst_n`` pin) and one for the top's
centre logic, and one more stage inside each bank. A three-cycle drain
counter on the raw reset holds ready low until the copies have settled. The
copies are kept apart in synthesis so that each can be placed beside its
loads. Every
crossing path has a ``set_max_delay`` of one core period.

Clock gates
-----------

Clock gates are ASAP7 ICG cells behind ``wsf_clock_gate``, with their test
enable on ``test_mode``, on wide registers and on register groups of 8
flip-flops or more. Every functional enable includes the reset, so that gated
flip-flops with a synchronous reset still see it.

Size
----

The first estimate was about 24,000 cells per bank and 15,000 at the top.
Synthesis of the frozen RTL (``2ff5eb1``) on the restricted library, at 8
ways, gives about 17,300 and 11,300 (``build/LEVEL/synth_cells.rpt``; the
first synthesis, of ``0502f2b``, gave 17,163 and 11,215). These netlists set
the floorplan, whose sizes are derived in the Wimborne-SF floorplan and
clocking notes, section Sizes.

.. list-table::
   :header-rows: 1

   * - item
     - ``wsf_bank``, estimate
     - ``wsf_bank``, synthesized
     - ``wsf_top``, estimate
     - ``wsf_top``, synthesized
   * - standard cells
     - 24,000
     - 17,294
     - 15,000
     - 11,318
   * - flip-flops
     - 4,300
     - 4,758
     -
     - 3,867
   * - clock gates and logic
     - 19,700
     - 12,536
     -
     - 7,451
   * - standard-cell area (Liberty)
     - about 3,860 um²
     - 2,798 um²
     - about 2,400 um²
     - 2,044 um²
   * - macros
     - 4 SRAMs
     - 4 SRAMs
     - 2 register files, 4 banks
     - 2 register files, 4 banks

The estimate differed in these ways:

- The logic came out at 12,536 cells averaging 0.085 um², against 19,700 at
  about 0.12 um². It is mostly small cells that the restricted list keeps:
  2,508 XOR2 and XNOR2, 2,310 inverters and buffers, and 3,770 AOI and OAI
  cells with groups of two.
- The restricted list removes the full adders, half adders and majority
  cells, and the estimate expected the population-count checks and the way
  scoring to grow without them. That did not show in the total. We have not
  synthesized those functions alone on the full kit library to measure the
  difference.
- The flip-flops are 458 more than estimated, so they make up 28% of the
  bank's cells against 18% in the estimate.
- The way count is the planned 8. At 6 and 7 ways the first synthesis gave
  15,061 and 16,461 cells, so the ways move the bank's size by about 14%
  between 6 and 8.

Scan stitching, the clock trees, repair and hold buffers add cells after
synthesis. The routed bank holds 22,834 standard cells and the routed top
17,282 (sign-off runs of ``64b1e5b`` and ``f684e24``), which is close to the
first estimate. The 54% partition utilization counts the synthesized cells
only.
