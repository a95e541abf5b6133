Dabola-LU interface
===================

This note gives every port of the block and of the column-unit partition, every word format
that crosses them, and the register map of the register ring. It is written so that the
block can be verified from it. Behaviour behind the ports is in the specification.

Conventions
-----------

- Bit 0 is the least significant bit. FP32 is IEEE-754 binary32.
- Every stream interface transfers a word in a cycle where valid and ready are both high. A
  word that is offered and not taken stays offered, with the same data, in the next cycle.
- All core ports are timed against ``clk`` and all ring ports against ``ring_clk``.
- Both resets are active low and synchronous. ``rst_n`` resets the core domain and
  ``ring_rst_n`` the ring domain. ``in_ready`` is low from the first rising edge of ``clk`` at
  which ``rst_n`` is low, and ``out_valid`` from the second. ``in_ready`` is high again from the
  second rising edge at which ``rst_n`` is high, and ``out_valid`` stays low until the next frame.

Top ports (``dabola_lu``)
-------------------------

=================  =====  =====  =====  ==========================================================
port               dir    width  edge   function
=================  =====  =====  =====  ==========================================================
clk                in     1      west   core clock, 900 MHz
rst_n              in     1      west   core reset
ring_clk           in     1      west   ring clock, 100 MHz, asynchronous to clk
ring_rst_n         in     1      west   ring reset
in_valid           in     1      west   input stream valid
in_ready           out    1      west   input stream ready
in_data            in     64     west   input stream word
out_valid          out    1      east   output stream valid
out_ready          in     1      east   output stream ready
out_data           out    64     east   output stream word
ring_in_valid      in     1      west   ring byte valid, from the previous device
ring_in_data       in     8      west   ring byte
ring_out_valid     out    1      east   ring byte valid, to the next device
ring_out_data      out    8      east   ring byte
scan_en            in     1      west   scan shift enable
scan_in            in     16     west   core scan chain inputs
scan_out           out    16     both   core scan chain outputs (0-3 and 8-11 west, the rest east)
ring_scan_in       in     1      west   ring-domain scan chain input
ring_scan_out      out    1      east   ring-domain scan chain output
=================  =====  =====  =====  ==========================================================

Stream words
------------

A frame on either stream is a header word followed by its data words. A header is marked by
``16'hFFA5`` in bits 63:48. That pattern is a NaN in the upper FP32 half, which the host never
sends as data, so a receiver can find the next header after losing its place.

Input header:

=======  =====================================================================================
bits     field
=======  =====================================================================================
63:48    ``16'hFFA5``
47:44    kind: 1 load factor entries, 2 load column table, 3 conductance, 4 refactor, 5 injection
43       0
42:40    unit (kinds 1, 2 and 3)
39:30    start address: factor entry address (kinds 1 and 3) or column table address (kind 2)
29:16    0
15:0     count: data words (kinds 1 and 2), value slots (kind 3), 0 (kind 4), 512 (kind 5). A count
         of 0 (kinds 1 to 3) is an empty frame, which still clears the factors-valid flag
=======  =====================================================================================

Data words by kind:

- Load factor entries: each word is one factor entry, written to entries start, start+1, and so on.
- Load column table: each word is one column table word, written to start, start+1, and so on.
- Conductance: two value slots a word, slot 2w in bits 31:0 and slot 2w+1 in bits 63:32 of
  word w. The slots are taken in order, with an entry address that starts at start. A slot that
  holds an FP32 value writes it to the value field of that entry and moves the address on by
  one. The row and flag fields of the entry are kept. A skip slot, with ``16'hFFA5`` in its bits
  31:16 and 0 in bits 15:10, writes nothing and moves the address on by its bits 9:0. The block
  tests bits 31:16 only, so the host must keep bits 15:10 at 0. With an odd count the upper half
  of the last word is ignored. There are ``ceil(count/2)`` data words.
- Every entry with ``a`` set must get a value from a conductance frame after the last
  refactorization and before the next refactor header, because the refactorization overwrites
  the value field with the factor. A skip slot may pass over such an entry only where an
  earlier frame of the same round has written it.
- Refactor: no data words.
- Injection: 512 words, each with the injections of one buffer word of one unit, local rows
  ``2 r`` (bits 31:0) and ``2 r + 1`` (bits 63:32). With header bit 40 clear, word w goes to
  unit ``w / 64`` with ``r = w mod 64``. With bit 40 set (an ordered frame) the words take the
  units in turn: word w goes to unit ``w mod 8``, and it is that unit's word ``k = w / 8``, which
  the unit writes to buffer word ``r = 2 order[k / 2] + k mod 2`` of its injection order, which
  moves the words in pairs (Factor store entry). A
  unit with fewer than 128 columns receives padding values that it stores and never uses.

Entry addresses wrap modulo 1,024 and column table addresses modulo 128.

A header of another kind, with a count other than 0 for kind 4 or 512 for kind 5, or with a
nonzero reserved field is dropped as a bad word. Kind 4 ignores the unit and start fields, and
kind 5 ignores them except bit 40, which marks an ordered frame.
A word that arrives where a header is expected and is not one is dropped as well. Every dropped
word adds one to ``DROPPED_WORDS``.

Output header:

=======  =====================================================================================
bits     field
=======  =====================================================================================
63:48    ``16'hFFA5``
47:44    kind: 6 voltages, 7 skipped step
43:32    0
31:16    step number (the ``STEP`` counter, one more for each injection frame accepted)
15:0     count of data words: 512 for voltages, 0 for a skipped step
=======  =====================================================================================

Voltage data words take the units in turn, each from its top rows down: word w holds unit
``w mod 8``, local rows ``2 r`` (bits 31:0) and ``2 r + 1`` (bits 63:32) with ``r = 63 - w / 8``
(integer division). The host maps each word back to its nodes through the unit and local index
of each node, as it does for the injection words. A row at or above the unit's column count
holds the padding value that the step's injection frame wrote into it.

Frames on the output stream never interleave. The voltage header of a step can appear as soon as
the back sweep starts, and its data words follow as the units finish their rows, always in word
order. Between the header and the last data word, and between two frames, ``out_valid`` may be
low for any number of cycles. A skipped-step header waits for the last word of a voltage frame
in progress.

Factor store entry
------------------

Each unit keeps 1,024 entries of 64 bits in four banks. Entry address bits 1:0 select the
bank, bits 9:2 the word in the bank.

=======  ========  =================================================================================
bits     field     meaning
=======  ========  =================================================================================
31:0     value     FP32: A(i,k) after a conductance frame, L(i,k), U(i,k) or the pivot reciprocal
                   after refactorization
41:32    row       global row i of the entry (for a partial-sum source: the column's own row)
44:42    owner     unit that owns row i (for a partial-sum source: the serving unit)
51:45    local     local index of row i at its owner (for a partial-sum source: the server's slot,
                   0 to 127, meaning buffer row 128 + slot)
58:52    slot      partial-sum slot of this unit (0 to 127) that collects the update of row i when
                   another unit owns the row
59       a         the entry belongs to the pattern of A
60       first     this entry is the first contribution to its partial-sum slot in its sweep
61       single    U entry only: column ``row`` has at most seven L entries in every section, so one
                   request brings all of them (0 is always allowed; 1 on a wider column hangs the
                   walker)
62       indep     U entry only: no earlier U entry of the column whose column lies in another unit
                   has an L entry in row ``row``, so the read of f(row) may go ahead of those
                   entries' remote updates (0 is always allowed; 1 where such an entry exists
                   can give a wrong factor, whenever the read comes before such an update)
63       order     the entry holds injection order fields, not a factor entry (below)
=======  ========  =================================================================================

In the diagonal entry of a column the slot field holds the column's injection need: the number
of its unit's words of an ordered injection frame that must be in the buffer before the forward
sweep reads y(k). The host sets it to cover row k and every row of the unit that the column
writes. A need of 0, or of 65 to 127, waits for all 64 words, as does any column after a frame
that is not ordered, and any column of a later barrier segment or with forward partial-sum
sources. Whatever the needs, a unit finishes its forward sweep only once all 64 of its words are
in.

An entry with bit 63 set loads eight fields of the unit's injection order when a load frame
writes it: field f (bits ``5 f + 4`` to ``5 f``) gives ``order[8 g + f]``, with ``g`` the entry
address modulo 4. Field ``order[p]`` names the pair of buffer words that the unit's words
``2 p`` and ``2 p + 1`` of an ordered frame go to. The 32 fields must name each pair exactly
once: a pair named twice leaves another unwritten, whose rows then keep what the last sweep
left in them, and nothing flags it. The host loads all four order entries with every structure
load. The unit keeps the order through a core reset, like the rest of the structure. A scan
shift and the power-up leave it undefined, and an ordered frame then sends its words to
undefined buffer words, so that step's voltages are undefined, until all four entries are
loaded again. Order entries are stored as well, so they must lie outside every column's entries
and within the 1,024 entries of the store.

A column's entries are contiguous, sorted by row: the U part (rows below the column), the
diagonal, and the L part. The partial-sum source entries follow them, forward sweep sources
first.

Column table word
-----------------

Word c describes local column c. Columns are processed in address order, and a word with
``fend`` equal to 0 ends the list (a unit with 128 columns has no such word).

=======  ========  =================================================================================
bits     field     meaning
=======  ========  =================================================================================
9:0      start     entry address of the first entry
17:10    sec1      offset of the first entry with row 256 or above (fend if none)
25:18    sec2      offset of the first entry with row 512 or above (fend if none)
33:26    sec3      offset of the first entry with row 768 or above (fend if none)
41:34    fend      offset one past the last factor entry
49:42    diag      offset of the diagonal entry
53:50    pf        number of forward-sweep partial-sum sources, at offsets fend to fend+pf-1
57:54    pb        number of back-sweep partial-sum sources, after the forward ones
63:58    barrier   number of barriers that precede this column in forward order (0 to 63)
=======  ========  =================================================================================

A column holds at most 255 entries, sources included. A column's entries, its partial-sum
sources included, end at or before entry 1,023 (start + fend + pf + pb <= 1,024). The entries of
section s of column c are those at offsets ``sec[s]`` to ``sec[s+1]-1``, with ``sec[0] = 0`` and
``sec[4] = fend``.

Partition ports (``lu_column``)
-------------------------------

The strip edge is the long edge that faces the top strip. Every port on it is registered on
both sides of the boundary, except ``xbar_rsp_out_data``, which comes from the factor SRAM
through the bank multiplexer.

===================  =====  =====  ==========  ====================================================
port                 dir    width  edge        function
===================  =====  =====  ==========  ====================================================
clk                  in     1      strip       core clock
ring_clk             in     1      strip       ring clock
rst_n                in     1      strip       core reset, registered at the pin
ring_rst_n           in     1      strip       ring reset, registered at the pin
unit_id              in     3      strip       unit number, tied at the top
scan_en              in     1      strip       scan shift enable
scan_in              in     4      strip       core scan chains
scan_out             out    4      strip       core scan chains
ring_scan_in         in     1      west        ring-domain scan chain
ring_scan_out        out    1      east        ring-domain scan chain
xbar_req_out_valid   out    1      strip       remote read request to the crossbar
xbar_req_out_data    out    24     strip       request word
xbar_req_out_credit  in     1      strip       one request station entry freed
xbar_req_in_valid    in     1      strip       request from another unit, to the server
xbar_req_in_data     in     24     strip       request word
xbar_req_in_credit   out    1      strip       one server request FIFO entry freed
xbar_rsp_out_valid   out    1      strip       response of the server
xbar_rsp_out_data    out    48     strip       response word
xbar_rsp_out_credit  in     1      strip       one response station entry freed
xbar_rsp_in_valid    in     1      strip       response to this unit's request
xbar_rsp_in_data     in     48     strip       response word
upd_in_valid         in     1      strip       update bus transfer
upd_in_kind          in     3      strip       update kind
upd_in_addr          in     10     strip       update address
upd_in_data          in     64     strip       update data
upd_in_credit        out    1      strip       one update performed
volt_out_valid       out    1      strip       voltage word to the egress
volt_out_data        out    64     strip       two FP32 voltages
volt_out_credit      in     1      strip       one voltage word may be sent
seq_start            in     1      strip       start of a sweep (one cycle)
seq_mode             in     2      strip       sweep: 0 refactor, 1 forward, 2 back, 3 reserved
seq_open             in     6      strip       barrier bound of the sweep
seq_reached          out    6      strip       barrier index of the oldest column not drained
seq_done             out    1      strip       the sweep is finished and drained
seq_pivot_zero       out    1      strip       a reciprocal of a zero pivot finished (one cycle)
ring_in_valid        in     1      west        ring byte from the previous node
ring_in_data         in     8      west        ring byte
ring_out_valid       out    1      east        ring byte to the next node
ring_out_data        out    8      east        ring byte
===================  =====  =====  ==========  ====================================================

Credits
~~~~~~~

Each credit port carries a one-cycle pulse for each entry freed. After reset the sender
holds the full count and the receiver's buffer is empty.

=====================  ========================  ========  =====================================
credit                 held by                   count     freed when
=====================  ========================  ========  =====================================
xbar_req_out_credit    requesting unit           2         the top's request ingress station sends
                                                           the request on
xbar_req_in_credit     top, per serving unit     4         the server takes the request from its
                                                           request FIFO
xbar_rsp_out_credit    serving unit              16        the top's response ingress FIFO sends an
                                                           entry on
upd_in_credit          top ingress, per unit     8         the unit has performed the update
volt_out_credit        unit                      0         the egress wants one more word (64 for
                                                           each unit and frame, in frame word
                                                           order, from the back sweep's
                                                           ``seq_start`` on)
=====================  ========================  ========  =====================================

``xbar_rsp_in`` has no flow control, because a unit only issues a request when it has
reserved queue entries for every response that the request can bring.

Remote read request (24 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  =================================================================================
bits     field     meaning
=======  ========  =================================================================================
23:21    server    unit that holds the data
20:14    column    server's local column (kind 0) or partial-sum slot 0 to 127 (kind 1)
13:12    section   section (kind 0)
11:7     group     group of eight entries (kind 0)
6:2      tag       requester's queue index of the first reserved entry
1:0      kind      0 factor entries, 1 partial sum, 2 and 3 reserved
=======  ========  =================================================================================

A kind 0 request asks for the L entries of the column in the section, that is the entries of
section ``section`` whose offset is above ``diag``, from the ``8 group``-th such entry on, at
most eight of them. A kind 1 request asks for scatter buffer row ``128 + column``.

Remote read response (48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  =================================================================================
bits     field     meaning
=======  ========  =================================================================================
47:43    tag       the request's tag; the n-th response of a request goes to queue entry tag+n
42:11    value     FP32 value
10:1     row       row of the entry (0 for a partial sum)
0        last      last response of its request
=======  ========  =================================================================================

Every request gets at least one response, and ``last`` always ends it. A kind 0 request that
finds no entry gets one response with value 0, row ``256 section`` and ``last`` set. The
requester drops a response whose value is zero (either sign) and still counts its ``last``.
Responses to one request arrive in order, one a cycle from the server; responses of different
requests may interleave at the requester.

Update bus
~~~~~~~~~~

=====  ============  =============================================================================
kind   name          effect in the unit
=====  ============  =============================================================================
0      factor        factor entry ``addr`` is written with ``data``
1      column        column table word ``addr[6:0]`` is written with ``data``
2      value pair    value fields of entries ``addr`` and ``addr+1`` get ``data[31:0]`` and
                     ``data[63:32]``, rows and flags kept
3      value         value field of entry ``addr`` gets ``data[31:0]``
4      injection     scatter buffer word ``addr[5:0]`` gets ``data`` (local rows ``2 addr`` and
                     ``2 addr + 1``)
6      ordered       scatter buffer word ``2 order[addr[5:1]] + addr[0]`` gets ``data``, for word
       injection     ``addr`` of an ordered injection frame
5, 7   reserved      ignored, credit returned
=====  ============  =============================================================================

The ingress sends kinds 0 to 4 and 6 only. A unit still returns the credit of a reserved kind, as the
partition's bench checks. The injection words of one frame are 64 words of one kind, 4 or 6, in
address order 0 to 63, and the unit counts them to release its columns' needs.

Sequencer ports
~~~~~~~~~~~~~~~

``seq_start`` pulses for one cycle with ``seq_mode`` valid. In a refactor or forward sweep a column
whose barrier field is b may start when ``b <= seq_open``. In a forward sweep a column also waits
for its injection words, as the specification describes under Solve. In a back sweep the columns run
in reverse order and a column may start when ``b >= seq_open``. ``seq_reached`` gives the barrier
field of the oldest column of the unit that is not finished and drained: 63 when all are done in a
refactor or forward sweep, 0 in a back sweep. ``seq_done`` rises when every column of the sweep is
finished and drained, and falls at the next ``seq_start``. A column is drained once the stream
reader has applied its partial sums, which for a column without entries can be after the op
issuer has let it go. The sequencer never sends mode 3.

A back sweep includes the unit's read-out. The unit answers each ``volt_out_credit`` with one
word on ``volt_out_valid`` and ``volt_out_data``, its scatter buffer words 63 down to 0, each
once the sweep has computed x(j) of both its rows (words whose rows lie at or above the unit's
column count at once). A word may leave before its rows are written into the buffer. A credit for a word that is not final yet waits in the unit. ``seq_done``
rises when every column has drained and the 64th word has been sent. The egress gives no credit
before the back sweep's ``seq_start``.

Register ring
-------------

The ring carries 4-byte frames on ``ring_*_valid`` and ``ring_*_data``. The bytes of one frame
are valid in four consecutive ``ring_clk`` cycles, and frames are separated by at least one
cycle with valid low. Each node delays the ring by one cycle. The ring runs from the west pin
through the top node, units 0 to 7, to the east pin.

=====  ===========================================================================================
byte   content
=====  ===========================================================================================
0      node: 0 to 7 for unit 0 to 7, 8 for the top
1      bits 7:6 operation (0 read result, 1 write, 2 read request, 3 reserved), bits 5:0 register
2      write data (0 otherwise)
3      status or data, sent as 0 and replaced by the addressed node
=====  ===========================================================================================

The addressed node replaces byte 3:

- write or read request: ``8'hA5`` when accepted, ``8'h5A`` when not accepted. A read of any
  address and a write of the node's RW register are accepted, unless the node's previous access
  is still in the core domain, either reset of the node is asserted, or the two domains have not
  yet seen the end of the last reset. A write of any other register is not accepted. A rejected
  access has no effect.
- read result: the data of the last completed read request, even when that is ``8'h5A`` (a read
  result is never refused). A read result frame whose byte 0 enters at the west pin 16 or more
  ``ring_clk`` cycles after the read request's byte 0 carries that read's data. A ring reset
  clears the result to 0 and a core reset keeps it.
- reserved operation: ``8'h5A`` and no effect.

An accepted access crosses into the core domain through a synchronized request and acknowledge,
so it is performed a few cycles later. A core reset that starts before the core performs it
drops it, which can happen to an access accepted up to about three ring cycles after ``rst_n``
falls. The host confirms a write by reading it back. An access in progress at a ring reset is
performed at most once. Accesses are accepted again at the latest 24 ring cycles after a ring
reset ends and 30 after a core reset ends, and a second access to one node at the latest 16 ring
cycles after the first. Each bound is counted to the ring cycle in which the node replaces byte 3.

Top registers (node 8):

=======  ==============  ====  =================================================================
addr     name            type  content
=======  ==============  ====  =================================================================
0x00     STATUS          RO    bit 0 factors valid, bit 1 refactor running, bit 2 solve running,
                               bit 3 a pivot was zero in the last refactorization
0x01     REFACTOR_LO     RO    cycles of the last refactorization, bits 7:0 (saturates at 0xFFFF)
0x02     REFACTOR_HI     RO    bits 15:8
0x03     SOLVE_LO        RO    cycles of the last solve, bits 7:0 (saturates at 0xFFFF)
0x04     SOLVE_HI        RO    bits 15:8
0x05     DROPPED_WORDS   RO    input words dropped since reset (saturates at 0xFF)
0x06     SKIPPED_STEPS   RO    injection frames dropped since reset (saturates at 0xFF)
0x07     STEP            RW    low byte of the step number; a write loads it and clears the high
                               byte
=======  ==============  ====  =================================================================

Unit registers (nodes 0 to 7):

=======  ==============  ====  =================================================================
addr     name            type  content
=======  ==============  ====  =================================================================
0x00     UNIT_ID         RO    ``unit_id``
0x01     STATUS          RO    bit 0 a sweep is running, bit 1 a pivot of this unit was zero
0x02     REQUESTS        RO    remote read requests issued in the last sweep, cleared at each
                               sweep start (saturates at 0xFF). In a refactorization one for
                               each remote U entry j of a column k and each section from j's on
                               that holds entries of k, even when it brings no entry, plus one
                               after each group of eight. After a solve, the back sweep's
                               partial-sum requests
0x03     SCRATCH         RW    scratch byte, for testing the ring
=======  ==============  ====  =================================================================

Reads of an address that is not listed return 0 and are accepted. Every register except
UNIT_ID reads 0 after a core reset, and a ring reset changes none.

Counters:

- STEP advances on every injection header taken, delivered or dropped, and the frame carries the
  new number, so the first step after a core reset is 1.
- DROPPED_WORDS counts bad headers and words that arrive where a header is expected. The words of
  a dropped injection frame count once in SKIPPED_STEPS instead.
- REFACTOR counts the cycles in which STATUS bit 1 is high, and SOLVE the cycles in which bit 2
  is high (from the start of the forward sweep until the last voltage word has reached the
  egress). Each clears when its operation starts.
