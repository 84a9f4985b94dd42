Demapper interface
==================

The demapper has three input streams and one output stream, all on core_clk.
Symbols and PT-RS statistics enter on the west edge, decoder feedback enters and
LLRs leave on the east edge. Formats of the data carried on these ports are in
Soft demapper specification. The block has no register bus; configuration
arrives in-band on s_sym, and no status is visible outside scan.

Ports of dmap_top
-----------------

================== ===== ======= ============================================
Port               Dir   Width   Meaning
================== ===== ======= ============================================
clk                in    1       Core clock, 709 ps
scan_clk           in    1       Scan shift clock, 5.0 ns
rst_n              in    1       Reset, active low, asynchronous assertion
test_mode          in    1       1 selects scan_clk for every register
scan_en            in    1       Scan shift enable
scan_in            in    20      Scan chain inputs
scan_out           out   20      Scan chain outputs
s_sym_tvalid       in    1       Symbol stream, AXI4-Stream
s_sym_tready       out   1
s_sym_tdata        in    128     Four elements, or a configuration word
s_sym_tuser        in    5       [4:1] lane_valid, [0] cfg
s_sym_tlast        in    1       Last data beat of an OFDM symbol
s_ptrs_valid       in    1       PT-RS statistics, valid/ready
s_ptrs_ready       out   1
s_ptrs_data        in    64      One chunk's statistics
s_ptrs_last        in    1       Last chunk of a symbol
s_fb_tvalid        in    1       Decoder feedback, AXI4-Stream
s_fb_tready        out   1
s_fb_tdata         in    192     Four extrinsic LLR words
s_fb_tuser         in    5       [4:1] lane_valid, [0] release
s_fb_tlast         in    1       Last beat of a block's packet
m_llr_tvalid       out   1       LLR stream, AXI4-Stream
m_llr_tready       in    1
m_llr_tdata        out   192     Four LLR words
m_llr_tuser        out   6       [5:2] lane_valid, [1] pass, [0] single_pass
m_llr_tlast        out   1       Last beat of a code block in this pass
================== ===== ======= ============================================

Every handshake follows AXI4-Stream: a transfer happens on a rising clock edge
with valid and ready both high, valid never waits for ready, and data are stable
while valid waits. The outputs are driven from registers.

Scan chains 0 to 3 are the top's own; chains 4i+4 to 4i+7 run through slice i.
In func mode test_mode and scan_en are 0.

Stream rules
------------

- s_sym: configuration words and data beats share the stream. lane_valid marks
  the elements that exist; the other lanes produce zero LLR words with
  lane_valid 0, and still occupy their slot. A word that waits is held in the
  s_sym port register; s_sym takes at most one word after it and then holds
  s_sym_tready low.
- s_ptrs: one transfer for each chunk that has PT-RS; chunks may come in any
  order; ``last`` ends a symbol. Statistics for a symbol must have ended before
  the symbol's header is taken, and the header waits for them in the s_sym port
  register.
- s_fb: exactly one packet for each code block, in block order, ended by tlast.
  A packet is feedback (one beat for each beat of the block) or a release (one
  beat with release set). A feedback beat repeats the lane_valid of the block's
  beat that it answers.
- m_llr: each pass leaves in code-block order, tlast on each block's last beat,
  pass and single_pass constant within a block. The decoder must keep accepting
  m_llr while s_fb is not ready.

Ports of dmap_slice
-------------------

The slice is a hardened block placed four times. Every port is registered
inside the slice.

================== ===== ======= ============================================
Port               Dir   Width   Meaning
================== ===== ======= ============================================
clk                in    1       core_clk in func, scan_clk in shift
rst_n              in    1       Synchronous reset, active low
scan_en            in    1       Scan shift enable
scan_in            in    4       Scan chain inputs
scan_out           out   4       Scan chain outputs
work_valid         in    1       A work item is present
work_kind          in    2       0 first pass, 1 second pass, 2 variance write
work_lane_valid    in    1       The slice's lane is valid (first pass only)
work_slot          in    11      Ring slot of the beat
work_bank          in    1       Variance bank (symbol parity)
work_group         in    8       Group of a variance write
work_mod           in    1       0 64-QAM, 1 256-QAM
work_scale         in    8       llr_scale
work_clip          in    5       Clipping value
work_data          in    32      Element (first pass) or variance word
work_tag           in    3       [2] pass, [1] block end, [0] single_pass
fb_valid           in    1       A feedback item is present
fb_lane_valid      in    1       The slice's lane is valid
fb_slot            in    11      Ring slot of the element
fb_bank            in    1       Variance bank of the element's symbol
fb_mod             in    1       Modulation of the element's symbol
fb_llr             in    48      Extrinsic LLR word
llr_valid          out   1       An LLR word leaves (demap items only)
llr_lane_valid     out   1       work_lane_valid of a first-pass item, and for
                                 a replay whether the stored element exists
llr_data           out   48      LLR word, zero when the lane is not valid
llr_tag            out   3       work_tag of the item
fb_busy            out   1       A feedback item is in the feedback pipeline
================== ===== ======= ============================================

An LLR word leaves 17 cycles after its work item is registered at the slice
input (18 register stages). A variance write produces no output.

rst_n of dmap_slice must be low for at least one rising edge; llr_valid and
fb_busy are low from that edge, and a work item may follow in the first cycle
after rst_n rises.

The slice relies on these rules of its inputs, which the top keeps. Cycles are
counted at the slice's ports, with the earlier item in cycle t.

============================== ===============================================
Rule                           Inputs
============================== ===============================================
Order of first-pass slots      Each first-pass item takes the slot after the
                               previous first-pass item's (mod 2,048), any
                               number of cycles later, because an odd slot
                               writes its even partner from the pair register.
Spacing of feedback items      A feedback item in cycle t+2 at the earliest.
Buffer bank of a feedback      A feedback item's bank ((fb_slot >> 1) mod 4)
item                           differs from that of a first- or second-pass
                               item in the same cycle.
Feedback after the first pass  Feedback for a slot in cycle t+1 at the
of its slot                    earliest after the slot's first-pass item.
Second pass after feedback     A second-pass item in cycle t+11 at the
                               earliest after any feedback item of its
                               variance bank, two cycles before fb_busy
                               falls.
Variance write and feedback of A variance write in cycle t+11 at the earliest
one bank                       after a feedback item of its bank. A feedback
                               item may follow a variance write of its bank in
                               any later cycle, or come in the same cycle, and
                               then accumulates after the clear.
============================== ===============================================

Shared resources
----------------

Each memory has one owner that schedules its single port. Where two requests
can meet, the outcome is fixed as follows.

================================ =============================================
Where requests meet              Outcome
================================ =============================================
Symbol-buffer bank: first-pass   Never meet: both come from the one work item
write and second-pass read       of a cycle.
Symbol-buffer bank: work item    The top issues a feedback item only when its
and feedback read                bank ((slot >> 1) mod 4) differs from the bank
                                 of the demap item issued in the same cycle;
                                 otherwise the feedback item waits.
Symbol-buffer word: element      An element is written in its arrival cycle
pair                             with its partner from the pair register, and
                                 again when the partner arrives.
VAR bank: variance write and     Never meet: both are work items, in stream
demap read                       order; a read sees every earlier write.
ACC bank: feedback accumulation  Never meet: the next block's feedback waits
and second-pass read             until the replay has been issued, and the
                                 replay waits until accumulation has drained.
ACC bank: variance write (clear) Never meet: a variance write waits until its
and feedback accumulation        bank holds no work of an older symbol.
ACC entry: consecutive feedback  Feedback items are at least two cycles apart;
items of one group               the running sum is forwarded.
PT-RS bank: s_ptrs write,        A bank is in one state at a time (spec,
derivation, variance writer      PT-RS store banks), so one user owns its port.
Reorder macro: arrival write and At most one access a cycle: arrivals of the
drain read                       waiting pass are written; stored words are
                                 read only in a cycle with no arrival, and the
                                 arbiter issues nothing while the pass being
                                 output has stored words.
m_llr register: bypass and drain A stored word of the pass being output always
                                 leaves before a newer word of that pass.
s_sym header and variance bank   Outside an admitted block the header waits
                                 in the s_sym port register until its bank
                                 holds no older work; inside one it is taken
                                 at once.
Code-block admission and ring    The block's first beat waits for ring room,
                                 a tracker entry and its banks. Ring room is
                                 one slot more than the block while the
                                 oldest live block starts on an odd slot.
Feedback and replay              Feedback of block k+1 is held until block k's
                                 replay has been issued.
Release and single-pass blocks   Each takes its s_fb packet in block order; its
                                 feedback is dropped.
Pass switching                   Only between blocks on m_llr, to the other
                                 pass when it has words waiting or in flight:
                                 at each block end, and later as soon as it
                                 has some while the pass being output has
                                 none.
================================ =============================================
