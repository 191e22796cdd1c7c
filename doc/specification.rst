padma-vs specification
======================

padma-vs is the vertex shader of the cluster SoC. Sixteen vertices run in lock step as one batch, and
the block issues one vec4 instruction for one vertex in every cycle. It is hardened as one flat macro,
``vshader``, on IHP SG13G2 and runs from the memory controller's 133.33 MHz clock (``clk``, 7.5 ns).
A second clock, ``ring_clk`` (50 MHz, asynchronous), runs the ring node through which the host loads
the instruction and constant stores and reads the status.

The ports, the ring flits and the address map are given in the interface document. This document
covers the instruction set, the number formats, the pipeline and the physical plan.

Parameters
----------

=========  =======  ==============================================================
Name       Value    Meaning
=========  =======  ==============================================================
LANES      4        FP32 component lanes. 2 to 4 are accepted by the plan; ``vshader``
                    is built for 4 (see `Sizing`_) and ``vshader_l2`` for 2 (see
                    `Derivative vshader_l2 (LANES = 2)`_)
NODE_ID    1        ring node identifier (6 bits)
=========  =======  ==============================================================

Units
-----

The block contains these units. Each is one RTL module, or a small group of them.

=================  ============================  =====================================================
Unit               Module                        Function
=================  ============================  =====================================================
Sequencer          ``vs_sequencer``              PC, run control, active mask, mask and loop stacks,
                                                 predicates, prefetch of both successors, errors
Instruction store  ``vs_instr_store``            two 1P 512x64 SRAMs, bits 63:0 and 127:64
Constant store     ``vs_const_store``            two 1P 256x64 SRAMs, components x,y and z,w
Register file      ``vs_regfile``                copy A (read port 0) and copy B (read port 1), four
                                                 2P 512x32 SRAMs each, one per component
Operand stage      ``vs_operand``                source select, swizzle, absolute value, negate
Vector lanes       ``vs_lane``                   fused multiply-add, MIN/MAX, compares, FLR/FRC
Dot-product tree   ``vs_dot_tree``               (p0+p1)+(p2+p3) for DP3 and DP4
Scalar unit        ``vs_scalar``                 RCP, RSQ, EX2, LG2 by table and quadratic
Write-back         ``vs_writeback``              result select, write mask, active mask, predicate
Stream FIFOs       ``vs_attr_fifo``,             8 x 128-bit each, valid/ready on the stream side
                   ``vs_vary_fifo``
Stall              ``vs_stall``                  one registered stall for the whole core
Ring unit          ``vs_ring``,                  ring register stage, request and response crossings,
                   ``vs_ring_node``,             request server (`Ring node`_)
                   ``vs_ring_handler``
Wrappers           ``vs_sram_*``,                SRAMs, clock gates and synchronizers
                   ``vs_clock_gate``,
                   ``vs_sync``,
                   ``vs_reset_sync``,
                   ``vs_reset_clocked``
=================  ============================  =====================================================

Instruction set
---------------

Every instruction is 128 bits wide. It names up to two registers (``ra`` on read port 0, ``rb`` on read
port 1) and one constant (``cidx``), and each of its three operands picks one of them.

Encoding
~~~~~~~~

=========  ========  =================================================================
Bits       Field     Meaning
=========  ========  =================================================================
127:122    op        opcode
121:117    dst       destination register
116:113    wmask     component write mask, bit 0 is x and bit 3 is w
112        setp      a compare also writes the vertex's predicate
111:110    comp      component for the scalar source and for the predicate
109:105    ra        register read on port 0 (copy A)
104:100    rb        register read on port 1 (copy B)
99:92      cidx      constant index
91:80      src0      operand a
79:68      src1      operand b
67:56      src2      operand c
55:47      target    branch target
46:39      count     loop count
38:0       --        ignored, written as zero
=========  ========  =================================================================

Each operand field has this layout.

=========  ========  =================================================================
Bits       Field     Meaning
=========  ========  =================================================================
11:10      sel       0 = register ``ra``, 1 = register ``rb``, 2 = constant ``cidx``,
                     3 = reads as +0.0 in every component
9:2        swizzle   source component of each result component: bits 3:2 for x,
                     5:4 for y, 7:6 for z, 9:8 for w (0 = x ... 3 = w)
1          neg       negate
0          abs       absolute value
=========  ========  =================================================================

The modifiers work on the bit pattern: absolute value clears bit 31, then negate inverts it. The
identity swizzle is 8'b11_10_01_00.

Opcodes
~~~~~~~

Operands a, b and c are src0, src1 and src2 after swizzle and modifiers. Denormal operands are read as
zero of the same sign by every arithmetic operation.

======  ========  =====================================================================
Code    Name      Operation
======  ========  =====================================================================
0x00    NOP       nothing
0x01    MOV       d = a, as MAD(a, 1.0, -0.0)
0x02    MUL       d = a * b, as MAD(a, b, -0.0)
0x03    ADD       d = a + b, as MAD(a, 1.0, b)
0x04    MAD       d = a * b + c, rounded once
0x05    DP3       d.xyzw = (p0 + p1) + (p2 + -0.0), pk = MUL(a.k, b.k)
0x06    DP4       d.xyzw = (p0 + p1) + (p2 + p3)
0x07    MIN       d = min(a, b)
0x08    MAX       d = max(a, b)
0x09    SLT       d = a < b ? 1.0 : 0.0
0x0A    SGE       d = a >= b ? 1.0 : 0.0
0x0B    SEQ       d = a == b ? 1.0 : 0.0
0x0C    SNE       d = a != b ? 1.0 : 0.0
0x0D    FRC       d = MAD(a, 1.0, -FLR(a))
0x0E    FLR       d = floor(a)
0x10    RCP       d.xyzw = 1 / a[comp]
0x11    RSQ       d.xyzw = 1 / sqrt(a[comp])
0x12    EX2       d.xyzw = 2 ^ a[comp]
0x13    LG2       d.xyzw = log2(a[comp])
0x18    IN        d = next attribute word, as MOV
0x19    OUT       push a to the varying stream, bits unchanged
0x20    IF        see `Control flow`_
0x21    ELSE
0x22    ENDIF
0x23    LOOP
0x24    BREAK
0x25    ENDLOOP
0x3F    END       end of the batch
======  ========  =====================================================================

Every other code is illegal. Each sum in DP3 and DP4 is an ADD, so it is rounded and flushed on its
own.

Write-back
~~~~~~~~~~

Every opcode from MOV to LG2, and IN, produces a result, which writes component k of ``dst`` for
vertex v when ``wmask[k]`` is set and v is active. NOP, OUT, the control instructions and END write
nothing. A compare with ``setp`` also sets the predicate of each active vertex to its result in
component ``comp`` (1 for 1.0); inactive vertices keep theirs. ``setp`` is ignored on other opcodes.

Registers keep their contents between batches and through resets. Their contents after power-up are
undefined, so a program writes a register before it reads it.

Number formats
--------------

All values are IEEE 754 binary32. Results are bit-exact against the reference model.

Rounding
    Every result is rounded once, to nearest, ties to even, with an unbounded exponent. A rounded
    magnitude of at least 2^128 gives infinity of the result's sign.

Denormals
    Denormal operands are read as zero of their own sign. A rounded result whose magnitude is below
    2^-126 becomes zero of the result's sign (flush after rounding).

Zeros
    An exact zero sum is +0, unless both addends are negative zeros (or negative products of zeros),
    which gives -0. The sign of a product is the exclusive OR of its operands' signs.

NaN
    Every NaN result is the canonical 0x7FC00000. NaN operands, infinity times zero and the sum of
    opposite infinities give it.

MIN, MAX
    Any NaN operand gives the canonical NaN. Otherwise -0 orders below +0, so min(-0, +0) = -0 and
    max(-0, +0) = +0. The result is the chosen operand after the denormal flush.

Compares
    IEEE rules on the flushed operands: -0 equals +0, and a NaN operand makes SLT, SGE and SEQ false
    and SNE true.

FLR
    NaN gives the canonical NaN and infinities stay. For magnitudes below 1, +0 and positive values
    give +0, -0 gives -0, and negative values give -1.0. Otherwise the fraction bits are cleared,
    and a negative value with a non-zero fraction is moved one down.

FRC
    MAD(a, 1.0, -FLR(a)), so FRC(+-inf) and FRC(NaN) are NaN, FRC of an integer is +0, and
    FRC(-2^-30) rounds to 1.0.

Scalar unit
-----------

RCP, RSQ, EX2 and LG2 read component ``comp`` of operand a and write the same value to all four
components. Each reduces its input to a 7-bit segment index ``i`` and a 16-bit offset ``d``, evaluates
a quadratic on integers, and assembles the result. The coefficients come from the table package
``vs_scalar_table_pkg`` (rtl/vs_scalar_table_pkg.sv), which scripts/gen_scalar_tables.py writes.

Evaluation
~~~~~~~~~~

For function f and index i the package gives ``C0`` (unsigned, 27 bits), ``C1`` (signed, 24 bits) and
``C2`` (signed, 16 bits), in units of 2^-27. With ``>>>`` the arithmetic shift (floor):

.. code-block:: text

   sq = (d * d) >> 16
   y  = C0 + ((C1 * d) >>> 16) + ((C2 * sq) >>> 16)
   q  = (y + 8) >>> 4, limited to 0 .. 2^23 - 1

For RCP, RSQ and EX2, ``q`` is the 23-bit fraction of the result. The tables approximate g over each
segment, with s = d / 2^16 the position in it.

Reduction
~~~~~~~~~

Below, a normal input is (-1)^s * (1 + u * 2^-23) * 2^e with e unbiased.

=====  ===========================  =======================================  ==========================
Func   Index and offset             g                                        Result
=====  ===========================  =======================================  ==========================
RCP    i = u[22:16], d = u[15:0]    2 / (1 + u') - 1                         (-1)^s * (1 + q) * 2^(-e-1)
RSQ    i = {e[0], u[22:17]},        2 / sqrt(t) - 1, t = 2^e[0] * (1 + u')   (1 + q) * 2^(-(e - e[0])/2 - 1)
       d = u[16:1]
EX2    X = floor(a * 2^23),         2^v' - 1                                 (1 + q) * 2^n
       n = X >>> 23, v = X[22:0],
       i = v[22:16], d = v[15:0]
LG2    i = u[22:16], d = u[15:0]    log2(1 + u')                             V * 2^-27, V = e * 2^27 + y,
                                                                             rounded to nearest even
=====  ===========================  =======================================  ==========================

Here u' and v' are the fractions as real numbers in [0, 1), and q counts units of 2^-23.

Special cases, checked first:

======  ====================================================================================
Func    Cases
======  ====================================================================================
RCP     NaN gives NaN. +-0 gives +-inf, +-inf gives +-0. u = 0 gives exactly (-1)^s * 2^-e,
        which is zero of sign s for e = 127. Otherwise e > 125 gives zero of sign s.
RSQ     NaN and every negative value but -0 give NaN. -0 gives -inf, +0 gives +inf,
        +inf gives +0. e even with u = 0 gives exactly 2^(-e/2).
EX2     NaN gives NaN. a >= 128, +inf included, gives +inf. a < -126, -inf included, gives +0.
LG2     NaN and negative values give NaN (-0 excepted). +-0 gives -inf, +inf gives +inf.
        u = 0 gives exactly e, so every power of two has an exact logarithm.
======  ====================================================================================

In RSQ, e[0] is bit 0 of e in two's complement, so an odd e selects the upper 64 segments, which
cover t in [2, 4). The generator fits each segment by interpolation at three Chebyshev nodes, rounds
the coefficients to integers, checks their widths, and prints the largest error over every input of
every segment. Its figures are in `Scalar accuracy`_.

Control flow
------------

A batch starts with all sixteen vertices active, every predicate 0, both stacks empty and the PC at
the start PC. The active mask gates register and predicate writes. Every instruction, control
instructions and END included, takes sixteen issue cycles, one for each vertex. The choice of the
next instruction is made in the cycle in which vertex 15 issues, from the predicates and the mask as
they are then, and vertex 0 of the chosen instruction issues in the next cycle.

The mask stack is eight entries deep and holds active masks. The loop stack is four entries deep;
each entry holds the start PC (the LOOP's PC plus one), the remaining count, the entry mask and the
mask-stack depth at the LOOP.

=========  ==========================================================================================
Op         Action
=========  ==========================================================================================
IF         Push the mask, then mask = mask AND predicates. An empty mask jumps to ``target``,
           which names the matching ELSE or ENDIF.
ELSE       mask = top AND NOT mask. The entry stays on the stack. An empty mask jumps to
           ``target``, which names the matching ENDIF.
ENDIF      mask = pop. An empty mask jumps to ``target`` (below); otherwise the next instruction
           follows.
LOOP       With count 0 or an empty mask, jump to ``target`` (the instruction after the matching
           ENDLOOP) and push nothing. Otherwise push {PC + 1, count, mask, mask depth}.
BREAK      b = mask AND predicates. Clear b in the mask and in every mask-stack entry pushed inside
           the innermost loop (index at or above its recorded depth). An empty mask jumps to
           ``target`` (below).
ENDLOOP    count = count - 1. With count > 0 and a non-empty mask, jump to the start PC. Otherwise
           pop the loop stack and restore its entry mask.
END        With the run bit set, the next batch starts at the start PC; otherwise the shader
           goes idle.
=========  ==========================================================================================

The targets of BREAK and ENDIF name the next matching point of the code around them: the ELSE or
ENDIF of the innermost IF that is open inside the innermost loop, or, with none open, that loop's
ENDLOOP. Outside every loop the target of ENDIF is the next instruction. The program writer sets the
targets; the hardware does not check them. In the example below, vertices 0-7 have p set; BREAK
empties the mask and jumps to ENDIF, which restores 8-15, so they do the work of this and later
iterations.

.. code-block:: text

   LOOP 4          ; target after ENDLOOP
     IF p          ; target ENDIF
       BREAK       ; target ENDIF
     ENDIF         ; target ENDLOOP
     work
   ENDLOOP

Predicates change only by compares with ``setp``, and only for active vertices. A vertex that breaks
out of a loop stays inactive until that loop's ENDLOOP restores the entry mask.

Errors
~~~~~~

An error is found when an instruction becomes current, before its first vertex issues, and that
instruction issues nothing. For the first instruction of a batch that is when the batch would start.
Error 7 is found when the instruction after PC 511 would become current, so the instruction at 511
has run, and the status shows PC 511. The slots already issued drain, the shader goes idle, the run
bit is cleared, and the status keeps the code and the PC. An error leaves in the attribute FIFO the
words that the failed batch did not take, and the next batch takes them first. Only a core reset
empties the FIFO.

====  =================================================================================
Code  Cause
====  =================================================================================
0     none
1     IF with the mask stack full
2     ELSE or ENDIF with no IF open inside the innermost loop (or none at all)
3     LOOP with the loop stack full (only when it would push)
4     BREAK or ENDLOOP with the loop stack empty, or ENDLOOP with an IF still open inside
      its loop
5     IN or OUT with either stack not empty
6     illegal opcode
7     the next PC would pass 511
8     END with either stack not empty
====  =================================================================================

A second ELSE in one IF is not detected; it inverts the mask again.

Streams
-------

IN and OUT are legal only with both stacks empty, so all sixteen vertices are active and each moves
exactly sixteen words: vertex 0 first. IN writes the word as MOV would (denormals flushed, NaN made
canonical); word bits 31:0 are x and 127:96 are w. OUT sends operand a as the operand stage made it.

The attribute FIFO is popped when the slot enters the operand registers (edge I+4) and the varying
FIFO is pushed at the same edge. The issue stage keeps credits: an IN issues only if the FIFO holds a
word that no earlier IN in flight has claimed, and an OUT only if a free entry is left after those
claimed by OUTs in flight. Otherwise the whole block stalls (see `Stall`_).

Run control
-----------

The host sets the run bit and the start PC through the ring (interface document). An idle shader with
the run bit set fetches the instruction at the start PC with its constant, and starts the batch once
the attribute FIFO holds a word that no IN in flight has claimed. While it waits it counts as idle:
the stores can be accessed, and a cleared run bit sends it idle. A store write or a start PC write
accepted during the wait discards the prefetched instruction and constant, which are fetched again
before the batch may start. After such a write served in cycle c the batch starts at edge c+6 at the
earliest, so writes served six or fewer cycles apart hold it off. A store read takes the store ports
for one cycle and repeats only the fetch step that it blocked, and the batch does not start in the
cycle of a store access. END with the run bit set moves on to the next batch at once under the
same rule; after the last slot of END has issued, the first slot of the next batch issues in the next
cycle when the FIFO already holds its word. The status keeps a count of completed batches.

Restart after an error
~~~~~~~~~~~~~~~~~~~~~~

Let edge E be the edge at which the sequencer finds an error and enters HALT. No slot issues from
edge E on, and the status is written at edge E+1, which also clears the run bit.

- The sequencer stays in HALT while the pipe is busy, whatever the run bit, and goes to IDLE at the
  first advancing edge at which the pipe is no longer busy. After an error in the middle of a batch
  that is edge E+17 when no stall intervenes. After an error in the first instruction of a batch,
  found in the wait with the pipe already drained, it is edge E+1.
- A CTRL write that sets the run bit and is served at edge E+2 or later is kept. If the sequencer is
  still in HALT, the next batch waits for the drain and then starts from IDLE by the usual rule, with
  every predicate clear, the full mask and both stacks empty. A write served at edge E+1 loses to the
  error, as any CTRL write in the cycle of an error does, so CTRL reads 0 and the error stays shown.
- A register read served at an edge returns what the registers held before it, as a write served
  at an edge takes effect at it. A STATUS read served at edge E or E+1 reads busy, and one served at
  E+2 or later reads idle with the error's code and PC, so the first read that shows idle after an
  error also shows the error. After an error found in the wait, where STATUS already read idle, only
  the read served at E+1 reads busy. The stores can be read and written during HALT, as in the wait.
  CTRL reads back the written run bit at once, and a batch counts only when its END completes.

Pipeline
--------

With LANES = 4 one vertex slot moves as below. I is its issue cycle, and edge n ends cycle n.

========  ==============================================================================
Edge      Event
========  ==============================================================================
I         issue: instruction register and vertex counter give the addresses and the slot's
          active bit
I+1       read addresses registered beside the register-file SRAMs
I+2       SRAM read (port A of both copies)
I+3       read data captured in registers at the SRAM pins, with no logic between
I+4       operand registers (source select, swizzle, modifiers, broadcast constant);
          attribute pop and varying push
I+5       lanes: two 24x12 half products; FLR, MIN, MAX and compares
I+6       lanes: product sum, addend alignment with sticky bit
I+7       lanes: one addition, sign known early
I+8       lanes: leading-zero count and normalization shift
I+9       lanes: rounding, flush, specials; products for the dot-product tree
I+10      tree level 1: alignment; lane and scalar results chosen
I+11      tree level 1: addition and leading-zero count
I+12      tree level 1: normalization and rounding
I+13      tree level 2: alignment
I+14      tree level 2: addition and leading-zero count; predicate registered
I+15      tree level 2: normalization and rounding; result select registered beside the
          write port; predicate written
I+16      SRAM write (port B of both copies)
========  ==============================================================================

Every operation has this latency, so the write port never sees two results at once, and lane, MIN,
MAX, compare and scalar results wait in delay registers for the tree's. The register read at I+2 and
the write at I+16 are 14 cycles apart, so the same vertex of the next instruction reads at I+18 and
needs no interlock. A read and a write in one cycle are always for different vertices. A compare
whose vertex 15 issues at I writes that predicate at edge I+15, and an IF that follows issues vertex
15 at I+16 and registers its choice at edge I+16.

With LANES = 2 each vertex takes two cycles, x and y first, and the tree takes the second pair's
products a cycle later, still within the 14 cycles. That size is the derivative ``vshader_l2``.

Stall
-----

One register, ``stall``, holds the stall for the core. It is computed one cycle ahead from the
credits of the slot that would issue next and registered, and in the next cycle it disables every
pipeline clock gate and every SRAM enable. An SRAM that is not enabled keeps its output, so data read
just before a stall are captured when it ends, and no skid stage is needed. The stream side of both
FIFOs, their pin registers, ``attr_ready`` and ``vary_valid`` run on the free clock, so the FIFOs
fill and drain during a stall. The ring handler's store accesses happen only while the shader is
idle, so a stall never blocks them.

Resets and modes
----------------

Each reset pin feeds two synchronizers on its own clock:

- ``vs_reset_clocked`` asserts the reset at the second rising edge after the pin falls, or at the
  third when its first stage resolves late, and releases it at the second edge after the pin rises,
  or at the third after a pulse during which at most one edge came. A catcher flop cleared by the pin feeds two flops without reset, so a pulse of any width, also one
  while the clock is stopped, holds the domain in reset for at least one cycle once the clock runs.
- ``vs_reset_sync`` asserts the reset at once and releases it at the second edge after the pin rises.

=================================  ============  ====================  ======================================
Instance                           Clock         Synchronizer          Registers
=================================  ============  ====================  ======================================
``u_core_reset``                   ``clk``       ``vs_reset_clocked``  every core register: sequencer,
                                                                       datapath, register-file control,
                                                                       stream FIFOs, ring handler, CTRL,
                                                                       START_PC, STATUS and BATCHES
``u_core_port_reset``              ``clk``       ``vs_reset_sync``     ``attr_ready`` and ``vary_valid``;
                                                                       sampled by the ring side's view of
                                                                       the core reset
``u_ring_reset``                   ``ring_clk``  ``vs_reset_sync``     the node's register stage
                                                                       (``ring_out_valid``,
                                                                       ``ring_out_data``, ``sent``);
                                                                       sampled for each request push
``u_ring_edge_reset``              ``ring_clk``  ``vs_reset_clocked``  the crossing register
                                                                       ``u_ring.crossing_request_n``
``u_ring.u_core_crossing_reset``   ``clk``       ``vs_reset_sync``     the core halves of both crossing
                                                                       FIFOs and the handler's store reads
                                                                       in flight
=================================  ============  ====================  ======================================

The core reset in this document is ``u_core_reset``. It changes the core only at ``clk`` edges, and
``attr_ready`` and ``vary_valid`` fall as soon as ``rst_n`` does, so no stream word moves in the up
to two edges in between. No SRAM pin, FIFO pointer or clock-gate enable sees a reset between clock
edges, so the stores' contents and the register file survive a reset asserted at any moment, and the
reset-path check holds the synthesized netlist to this (verification notes). What each reset does at
the ports is given in the interface document.

In ``test_mode`` every synchronizer passes its pin through a kit mux (``sg13g2_mux2_1``), so that the
tester controls the resets. The mux keeps synthesis from building a consensus term through which the
pin would reach the logic in functional mode. In scan shift (``scan_en`` high) every clock gate is
open and every SRAM enable is held off.

Ring node
---------

The ring unit (``vs_ring``) holds the node's register stage (``vs_ring_node``), the request and
response FIFOs of the crossing, eight entries each with Gray-coded pointers, and the request server
on the core side (``vs_ring_handler``).

A request for the node that finds the request FIFO full, or the core in reset as the ring side sees
it, is refused in its own slot. Any other is taken at a ``ring_clk`` edge and pushed at the next
edge, and only if a sample of the ring reset taken at the edge of the flit showed it released. The
FIFO counts as full with the request on its way. A response is loaded into the register stage at one
edge, passed on at the next, and released from the response FIFO one edge after that, from a sample
of the stage's ``sent`` flag. A ring reset that clears the stage before the response is passed on
clears ``sent``, so the response is sent again after the reset. The stage can leave its reset one
edge before the crossing register clears the crossing, so a copy of ``sent`` (``sent_entry``) and
the release flag (``delivered``) take the crossing reset, and a response counts as loaded only while
both copies show it. A clear at the edge at which the stage loads a response then drops its entry
with the others, the response is sent once, and the read pointer moves only for an entry in the
FIFO. The FIFOs' pointers and clock gates thus see only signals that change at ``ring_clk`` edges.

The handler serves the request at the head of the request FIFO and takes it out as it serves it. A
store read is answered two cycles later, when its data arrive, from the tag and address held beside
it, so that reads back to back keep up with one request per ``ring_clk`` cycle. Every other request
is answered in the cycle in which it is served, so it is served only once every store read served
before it has been answered (``reads_waiting``), and only with room in the response FIFO for it and
every read in flight. Responses therefore leave in request order. A write takes effect at the edge
that pushes its response. A marked request is answered with an error and performs nothing.

A read in flight waits on the crossing reset, while its word select and capture in the prefetch take
the core reset, which can clear them for one cycle and leave another word behind. So a flag beside
each read in flight (``intact``) is cleared by any cycle of core reset between the read and its
answer, and a read without it is answered with an error.

In reset the handler answers the head request with an error in every cycle in which ``clk`` runs
and there is room for the answer. After the core reset it serves an unmarked request only from 16
``clk`` cycles after the core leaves reset, and once a two-flop synchronizer on ``clk``
(``u_ring.u_handler.u_view_sync``) shows the ring side's view below out of reset. It answers a
marked request with an error once that synchronizer has shown the view in reset for four cycles, by
when every mark is set. The view starts at most four ``ring_clk`` edges after ``rst_n`` falls, so no
request that waited through a reset that the view saw is performed: it is marked, or cleared with
the crossing, before the handler serves it. A reset that the view never sees lets the handler go on
after the 16 cycles.

The ring side follows the core reset through a two-flop synchronizer on ``ring_clk``
(``u_ring.u_core_reset_view``) that samples ``u_core_port_reset``, so it sees a core reset from two
``ring_clk`` edges after ``rst_n`` falls until two edges after the core has left reset, however long
the core clock stops. While it sees the reset, the node refuses requests and sets a mark on every
entry of the request FIFO (``u_ring.request_void``), and a push clears its entry's mark. The core
reads the mark of the head entry beside its word. The marks change only while the core is in reset,
or for an entry that the core has not yet seen, so they cross to the core as the FIFO words do. The
view has no reset, because cleared with the crossing it would show the core in reset for two more
``ring_clk`` edges after both resets end. In ``test_mode`` its input is held high, so that the reset
pin drives no synchronizer's data input while the chains shift.

One ``ring_clk`` register, ``u_ring.crossing_request_n``, is asserted at an edge at which both the
ring reset as taken at ring edges (``u_ring_edge_reset``) and the view of the core reset are
asserted. It clears the ring halves of both FIFOs, the marks and the node's ``sent_entry`` and
``delivered`` directly, and the core halves through
``u_ring.u_core_crossing_reset``, which releases at the second ``clk`` edge after the register does.
Every pulse therefore clears both halves or neither, and neither reset alone moves a pointer that
the other domain reads. In ``test_mode`` both halves take the OR of the two pins through a kit mux.

Clock gates and SRAM enables
----------------------------

The pipeline and FIFO registers sit behind 129 clock gates (``vs_clock_gate``), and the twelve
SRAMs are enabled only for an access. Both are part of the function, and the testbench checks them.
An edge at which the stall register is clear is an advancing edge. A stage gate opens at the
advancing edge that moves a slot into its stage, and a slot moves one stage per advancing edge, so
the next stage's gate opens at the next advancing edge.

A counter beside the write-back pipe, ``drain``, counts the advancing edges since the last slot
issued and stops at 16, when every stage holds an empty slot. The pipe is busy while a slot issues
or ``drain`` is below 16. A core reset clears the counter, so the pipe also counts as busy during a
core reset and for the first 16 advancing edges after it. Those edges flush the datapath's valid
bits, which have no reset. The operand registers take ``NOP`` as the opcode of an empty slot, so the
datapath's valid bits follow a valid slot and not the opcode alone.

The core is waiting while the sequencer has the run bit set but no batch running, and idle once the
run bit is clear and the pipe is no longer busy. A wait can start with slots still in the pipe, after
END with the run bit set or after an error, and the pipe then drains first. In the table below, edge
S is the advancing edge at which a batch starts (the current instruction register takes its first
instruction) and edge I is the issue edge of its first slot, one advancing edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 10 14 14 6

   * - Gates
     - Running
     - Waiting
     - Idle
     - Stalled edge
     - Core reset, and 16 edges after it
     - Opens again at
     - Count
   * - Pipeline: lane ``e5`` to ``e8`` control, datapath lane and result control, dot-tree
       control, scalar unit, operand registers, register-file read addresses and capture,
       write-back stages
     - open while the pipe is busy
     - closed once the pipe is no longer busy
     - closed
     - closed
     - open
     - edge I
     - 55
   * - Sequencer control
     - open
     - open, since the slot counter times the fetch and the state watches the run bit and the
       attribute credit
     - closed, but open at the advancing edge that serves a CTRL write setting the run bit, and
       while the run bit stays set
     - closed
     - open
     - the edge that serves the CTRL write
     - 1
   * - Datapath stages: lane ``e5`` to ``e9``, dot-tree adders and pair, held results 0 to 4,
       result register
     - open for a valid slot in the stage
     - closed once the pipe is no longer busy
     - closed
     - closed
     - as the flush gives, closed by its end
     - edge I+5 for a slot that needs the stage
     - 33
   * - Sequencer and fetch: batch, current instruction, broadcast constant, five prefetch capture
       groups
     - open for their step
     - target fetch once, batch and current instruction only at edge S
     - closed, but a ring read of a store loads the fall-through capture registers
     - closed
     - closed
     - edge S, or the fetch step
     - 8
   * - Free running: attribute and varying FIFO entries, ring request and response FIFO entries
     - open for each word written
     - as running
     - as running
     - as running
     - attribute and varying closed, ring as running
     - a word written
     - 32

Whenever the pipe is busy, every pipeline gate opens at an advancing edge and none at a stalled
edge. The batch gate of the sequencer opens exactly when the current instruction gate does: at the
last slot of an instruction, at edge S, or at the edge at which the wait finds an error in the first
instruction.

Within the datapath the rules are exact. A lane's ``e6`` to ``e9`` gates and the result register's
gate open at an advancing edge if and only if the stage before opened at the previous advancing edge
(the result register follows held result 4 or the dot tree's last adder). The four lanes open every
gate at the same edges, and the two first-level adders of the dot tree open together.

The SRAM enables are the memory enables of the twelve macros. A read of copy A or copy B is the read
port's enable at edge I+2 of a slot that names ``ra`` or ``rb``, and a register write is the write
port's enable at edge I+16 of an active slot with a write mask. The wait counts as idle here, and the
stores also take the fetch of its first instruction.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 12 12 12

   * - SRAM enable
     - Running
     - Idle
     - Stalled edge
     - Core reset
     - First edge after reset
   * - Register file, copies A and B: read and write
     - for a slot at I+2 (read) or I+16 (write)
     - never
     - never
     - never
     - never
   * - Instruction store, both halves
     - fetch in slot 0, and in slot 1 for a branch target
     - ring accesses
     - never
     - never
     - a ring access held through the reset
   * - Constant store, both halves
     - fetch in slot 2, and in slot 3 for a branch target
     - ring accesses
     - never
     - never
     - a ring access held through the reset

These hold for a core reset of any length. In test mode the core reset comes straight from its pin
and can be shorter than a clock cycle. The read requests of the issue stage are reset together with
the read enables beside the SRAMs, so no read follows such a pulse either.

Clocks and scan
---------------

Every flop is a scan flop (``sg13g2_sdfrbp_1``) and every clock gate is ``sg13g2_slgcp_1``, whose
test enable is ``scan_en``. There are sixteen core chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one chain on ``ring_clk`` (bit 16), stitched by location and balanced. No
chain ends on the first stage of a synchronizer. The RTL declares the scan ports and drives
``scan_out`` low; the flow connects them.

The core clock enters at the south centre and climbs the datapath on a hand-placed trunk, which no
macro blocks. Clock gates take each stage's register group. Insertion delay must stay within 3.0 ns
at the slow corner, and skew over every core-clock sink within 0.6 ns.

SRAM interface timing
~~~~~~~~~~~~~~~~~~~~~

The 512-word read takes 6.62 ns at the slow corner, 6.95 ns with the 5% derate. With the capture
flop's 0.30 ns setup and 0.225 ns of uncertainty that leaves nothing in 7.5 ns, so the SRAM clock
pins are scheduled about 0.3 ns ahead of the flops, which leaves about 0.26 ns.

The address, data and mask pins need about 0.85 to 1.03 ns of hold at the slow corner. We launch them
from ordinary rising-edge registers and let the flow's hold repair add delay cells, at both corners.
The early SRAM clock adds 0.3 ns to their hold margin and takes it from their setup, which has more
than 5 ns to spare. The plan budgeted one or two delay cells for each of about 1,100 pins, in the
channels where the pins face the logic. In the routed design the SRAM clocks lead their capture
registers by 0.17 to 0.38 ns, and only 107 of the 946 SRAM inputs that logic drives needed a delay
cell of their own. We rejected falling-edge launch registers, because they halve the
time of the logic in front of them and mix clock edges in the scan chains.

Sizing
------

The first synthesis decides LANES, the setting that comes nearest to 100,000 cells. At LANES = 4 the
full netlist has 57,570 cells (9,650 flops), so 4 is the nearest; LANES = 2 would remove about a
third of the cells and take the count further from the plan. The datapath is about 41,000 of those
cells, the tables of the scalar unit about 4,200. The RTL checks at elaboration that LANES is 4, and
runs/ keeps the counts.

The planned size of about 100,000 cells was an estimate, and it is corrected to the measured one:
57,330 cells after synthesis of the frozen RTL, 73,200 once placed with scan, the clock tree and
repair buffers. The design is neither padded nor cut to meet the first figure. The cell limit is
twice the corrected size, 115,000.

Floorplan
---------

The core is a rectangle 1.3 times as wide as it is tall, at 62% utilization. The plan's estimate of
1.8 mm² of cells and 1.69 mm² of SRAM gave 5.63 mm² of core, about 2706 x 2081 um. The placed full
netlist has 1.127 mm² of cells, scan flops and repair buffers included, so with the SRAMs' 1.692 mm²
the content is 2.819 mm², and 62% of the core gives 4.55 mm², which at 1.3:1 is 2433 x 1871 um. The
flow uses that core, with 10 um from each core edge to the die edge.

The RTL was frozen at commit 6b661bf with this outline: die 2453.28 x 1893.78 um (4.646 mm²), core
2433.12 x 1871.10 um (4.553 mm²), aspect 1.3004:1. The routed design fills 63.7% of the core, the
clock tree, hold cells and repair buffers included.

Register-file copy A stands on the west edge and copy B on the east, one row per component from the
south edge up, rows x and y (and z and w) facing each other across a shared channel with their pins
on it. The instruction store stands above the constant store in each north corner, 100 um above it,
with its pins facing down into that fetch channel. The constant store also faces down, into the band
below, so that only one store's words leave by each channel mouth (run 08). The stream FIFOs sit in
the band between the stores and the register file,
with their pins on the west and east edges, and the datapath takes the whole centre from the south
edge up to the sequencer. Macros use R0 and MX only and keep at least 5 um from each other.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with the block's supply pins on
TopMetal1; TopMetal2 is left to the chip. Metal5 straps cross every SRAM to reach its Metal4 supply
pins. Static IR drop is at most 3% on each rail.

Scalar accuracy
---------------

The generator evaluates every input of every segment with the integer method and reports the largest
error against the exact function.

=====  ===========================================================================================
Func   Largest error
=====  ===========================================================================================
RCP    0.83 ulp
RSQ    2.08 ulp; 1.18 ulp when u[0] is 0, because d drops u[0]
EX2    0.64 ulp on the reduced argument; about 1.9 ulp end to end, since floor(a * 2^23) drops
       input bits below 2^-23
LG2    3.5 x 2^-27 absolute; 0.72 ulp for inputs outside [0.5, 2)
=====  ===========================================================================================

NaN results are the positive canonical NaN whatever the input's sign. LG2 takes the result's sign
from e alone, which holds because the generator keeps y within [0, 2^27) for every input.

Derivative vshader_l2 (LANES = 2)
---------------------------------

``vshader_l2`` is the same shader at LANES = 2, hardened as a second macro for a chip that trades half
the vertex rate for area. The chip takes one of the two. It has the ports, clocks, modes, budgets,
instruction set, number formats, ring map and twelve SRAMs of ``vshader``, and its run control,
gates, resets and ring node. A program gives the same
varying words on both, and a batch advances every 32 cycles, so with the streams open the block runs
0.5 vertex instructions per cycle. Everything in this document holds for ``vshader_l2`` except where
this chapter says otherwise.

Sources
~~~~~~~

The derivative is built from a copy: make copies rtl/ and tb/ and applies the patches in l2/ (RTL,
benches and unit tests). We keep the copy rather than LANES = 2 branches in the shared RTL, so that
the sources of ``vshader`` hold no branch that it does not build, and so that the patch lists in one
place what the derivative changes. The top module is ``vshader_l2`` (rtl/vshader_l2.sv in the copy).
Its elaboration check accepts LANES = 2 only: 4 is ``vshader``, and 3 would need three-component
passes that give the rate of 2 with more cells.

Passes
~~~~~~

Every instruction, control instructions, IN, OUT and END included, takes two issue cycles for each
vertex. Pass 0 computes components x and y and pass 1 components z and w. Vertex v of an instruction
issues its pass 0 in slot 2v and its pass 1 in slot 2v + 1, so an instruction takes 32 slots. Lane 0
computes x in pass 0 and z in pass 1, and lane 1 computes y and w.

The choice of the next instruction is made in the cycle in which pass 1 of vertex 15 issues, from the
predicates and the mask as they are then, and pass 0 of vertex 0 of the chosen instruction issues in
the next cycle. The prefetch uses slots 0 to 3 of the 32, as in ``vshader``.

Pipeline
~~~~~~~~

I is the cycle in which pass 0 of a vertex issues, so its pass 1 issues in cycle I+1.

========  ==================================================  ==================================================
Edge      Pass 0                                              Pass 1
========  ==================================================  ==================================================
I         issue
I+1       read addresses registered                           issue
I+2       SRAM read                                           read addresses registered
I+3       read data captured                                  SRAM read
I+4       operand registers (x and y of each operand);        read data captured
          attribute pop, and varying push of operand a's
          four components
I+5       lanes, as in ``vshader``                            operand registers (z and w of each operand, the
                                                              scalar operand)
I+6..I+8  lanes                                               lanes
I+9       lanes: products p0 and p1                           lanes
I+10      dot tree, first adder: alignment                    lanes: products p2 and p3
I+11      first adder: addition                               first adder: alignment; scalar result
I+12      first adder: rounding, p0 + p1                      first adder: addition
I+13      p0 + p1 held                                        first adder: rounding, p2 + p3
I+14                                                          final adder: alignment, addition and leading-zero
                                                              count registered
I+15      result select registered, pass 0's result or the    final adder: normalization and rounding, into
          dot product                                         pass 0's result register
I+16      SRAM write, pass 0's slot                           result select registered; predicate written
I+17                                                          SRAM write, pass 1's slot
========  ==================================================  ==================================================

Edges are advancing edges. Each pass of every opcode but DP3 and DP4 keeps the latency of a
``vshader`` slot, 14 advancing edges from its SRAM read to its SRAM write. Lane, compare and scalar results wait in delay registers for the result
select, as they do in ``vshader``. The dot-product tree has one first-level adder, which both passes
use in turn, and a final adder of two stages where ``vshader``'s second level has three (the second
stage ends in the result register), so the pass-1
half of the dot product, from operand registers at I+5 to result select at I+15, takes one stage fewer
than a lane result. A read and a write in one cycle are always for different vertices.

Register reads
~~~~~~~~~~~~~~

A pass reads copy A when one of the operands that the opcode uses selects ``ra``, and copy B when one
selects ``rb``. The operands used are those of ``vshader``: a for MOV, FRC, FLR, RCP, RSQ, EX2, LG2 and
OUT; a and b for MUL, ADD, DP3, DP4, MIN, MAX and the compares; a, b and c for MAD; none for IN, NOP,
END and the control instructions. It reads all four component SRAMs of that copy, at the address of its vertex, as a
``vshader`` slot does, so either pass can take any component after the swizzle. Pass 0 of RCP, RSQ,
EX2 and LG2 and pass 1 of OUT read nothing. Pass 1 reads a cycle after pass 0 and before any write of
the same instruction, so an instruction that writes a register that it reads, such as MOV r1,
r1.wzyx, reads the old value in both passes.

Reading all four SRAMs keeps the read enables and the address path of ``vshader``, which hold the
block's tightest timing. Narrowing the enables to the components that a pass's operands name would
save read power in most instructions, and is left for a later release.

Write slots
~~~~~~~~~~~

Each advancing edge has one write slot, the pass that issued 16 advancing edges before, so two
results never meet at the write port. Component k of ``dst`` is written in the slot below when
``wmask[k]`` is set and the vertex is active. The write enable of component k's SRAM in both copies is
set for exactly those writes, so a slot that writes no component enables no SRAM.

==============================  ===========================  ===========================
Opcodes                         Pass 0's slot, edge I+16     Pass 1's slot, edge I+17
==============================  ===========================  ===========================
MOV to MAD, MIN to FLR, IN      x, y                         z, w
DP3, DP4                        x, y, z, w                   none
RCP, RSQ, EX2, LG2              none                         x, y, z, w
==============================  ===========================  ===========================

Every read-to-write distance is at most 14 advancing edges. A lane result is written 14 cycles after its own
pass's read. The dot product is written 14 cycles after pass 0's read and 13 after pass 1's. The
scalar unit takes component ``comp`` of operand a from pass 1's read, whichever it is, and writes 14
cycles later. The same vertex of the next instruction reads at I+34 at the earliest, so no interlock
is needed.

Dot product
~~~~~~~~~~~

Pass 0 gives p0 and p1 and their rounded sum, pass 1 gives p2 and p3 and theirs, and the final adder
gives (p0+p1)+(p2+p3), each addition an ADD of its own. DP3 takes p3 = -0, so (p0+p1)+(p2+-0) equals
(p0+p1)+p2, signed zeros included. The result is bit-identical to that of ``vshader``, whatever
stalls fall between the two passes.

Predicates
~~~~~~~~~~

A compare with ``setp`` writes the predicate at pass 1's edge I+16, one cycle before pass 1's
register write, from the lane that computed component ``comp``. For ``comp`` x or y that is pass 0's
result, held one cycle. A compare whose vertex 15 issues pass 1 in cycle J writes that predicate at
edge J+15, and an IF that follows issues pass 1 of vertex 15 in cycle J+32.

Streams and stall
~~~~~~~~~~~~~~~~~

IN pops one attribute word and OUT pushes one varying word for each vertex, both in pass 0 at edge
I+4. IN sends x and y of the word through the lanes in pass 0, as MOV does, and holds z and w for pass
1, which sends them through the lanes as MOV in the same way, so every component is flushed and made
canonical as in ``vshader``. OUT pushes operand a, all four components as the operand stage makes them in pass 0. Pass 1 of IN
and OUT moves no word.

The issue stage keeps the credits of ``vshader``, claimed by pass 0. The stream stall is raised for
pass 0 of an IN that would find no unclaimed word, or of an OUT that would find no free entry, and
never for pass 1. So a starved last IN of a batch, once its word arrives, completes both passes, and
the batch reaches END. Otherwise the stall is that of ``vshader``: one register, which in the next
cycle disables every pipeline clock gate and every SRAM enable, and a stalled pass 0 moves exactly one
word when it proceeds. A stall can fall between the two passes of a vertex, or between the two
halves of a dot product, without changing a result.

Run control, errors and gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run control, the wait for the first attribute word, errors and status are those of ``vshader``. A
batch counts as one when its END completes. The last slot of an instruction is pass 1 of vertex 15.
The ``drain`` counter counts the advancing edges since the last slot issued and stops at 16, when
every stage holds an empty slot, so the restart after an error keeps the edges of ``vshader``. HALT ends at the first advancing edge at which
the pipe is not busy: E+17 after an error in the middle of a batch with no stall, E+1 for an error
found in a wait with the pipe already drained, and E+17 for one found in a wait that follows END at
once.

Gates and SRAM enables
~~~~~~~~~~~~~~~~~~~~~~

The gate table of ``vshader`` holds with its groups and opening edges, where a slot is a pass, and
every pipeline gate opens at each advancing edge while the pipe is busy, as there. In the datapath a
stage's gate opens at an advancing edge exactly when a pass that needs the stage moves into it. A pass needs the stages below, and the chain
rules follow from it.

==============================  ===============================  ===============================
Stages                          Pass 0                           Pass 1
==============================  ===============================  ===============================
Lanes, ``e5`` to ``e9``         MOV to MAD, MIN to FLR, DP3,     MOV to MAD, MIN to FLR, DP3,
                                DP4, IN                          DP4, IN
First adder, three stages       DP3, DP4                         DP3, DP4
p0 + p1 hold register           DP3, DP4                         none
Final adder's register          none                             DP3, DP4
Held results 0 to 4             every result but DP3, DP4 and    every result but DP3 and DP4
                                the scalar opcodes
Result register                 every result but the scalar      every result but DP3 and DP4
                                opcodes
==============================  ===============================  ===============================

So the first adder's first stage opens at the advancing edge after lane ``e9`` opened for a pass of
DP3 or DP4, and each later stage at the edge after the one before it. The hold register opens at the
edge after the first adder's last stage took pass 0, and the final adder's register at the edge
after that stage took pass 1. The result register opens at the edge after held result 4 or the
final adder's register opened. Pass 1 of DP3 and DP4 and pass 0 of the scalar opcodes leave the
result register closed. The scalar unit's gates stay in the pipeline group, as in ``vshader``.

The register-file SRAMs are enabled as in ``vshader``, for each pass: the read port of a copy at edge
I+2 of a pass that reads it (`Register reads`_), and the write port of component k at the write edge
of a pass that writes component k (`Write slots`_). The instruction and constant stores are enabled
as in ``vshader``, in slots 0 to 3 of the 32. The counts of each gate group are those of the
derivative's RTL, given in `Derivative sizing`_.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of ``vshader``: a core at 62% utilization and 1.3:1 from the placed
area. The first core came from the estimate, 2260 x 1740 um. Its placement held 2.561 mm² of cells
and SRAM, so 62% gives 4.13 mm² of core, 2317 x 1782.5 um at 1.3:1, which we take as 471 rows and
4822 sites: a core of 2314.56 x 1780.38 um (1.3000:1) with 10 um to the die edge on each side.

The derivative's RTL was frozen at commit d2c1afd, after its first whole sign-off passed (run 16),
with this outline: die 2334.72 x 1803.06 um (4.210 mm²), core 2314.56 x 1780.38 um (4.121 mm²). The
frozen RTL placed 2.558 mm² of cells and SRAM after repair on it, 62.1%, and fills 63.4% of the core
once routed. A later change to the derivative's RTL needs a reason from a report, a review or a
failing test.

The twelve SRAMs keep their places relative to the edges. Copy A stands on the west edge and copy B
on the east, one row for each component from the south edge up (x and z mirrored), with 82.63 um
channels between x and y and between z and w, and y and z 10.81 um apart. The constant and
instruction stores stand in the north corners with the 100.46 um fetch channel between them. The
SRAMs then take 41% of the core, against 37% in ``vshader``, and the register-file columns leave a
centre 943 um wide for the two lanes, against 1,062 um. The band between the register file and the
stores is 313 um high and holds the stream FIFOs, and the store stacks leave 745 um between them for
the sequencer, the ring node and the clock trunk.

With half the lanes, the placer packed the operand logic against the mouths of the register-file
channels, where the capture registers' wires leave them, and the first global route overflowed
there (run 15). The placement density is held to 30% for 140 um in front of each channel mouth, 20
um above and below it. The pins stand on the edges of ``vshader``, at positions that the integration
notes give.

Derivative sizing
~~~~~~~~~~~~~~~~~

With two lanes, one first-level adder and a two-stage final adder, the datapath loses about half of
its 41,000 cells. We expected about 38,000 cells, two thirds of the 57,330 of ``vshader``, and the
cell limit is 77,000. The first synthesis of the derivative gave 41,037 cells and 7,767 registers,
8% over the estimate (``vshader`` 1.2 with the same script: 57,695 and 9,699). runs/ keeps the
counts. At that synthesis the dot product's pass-1 half took 10 register stages from its operand
registers at I+5 to the result register at I+15, against 11 for a lane result, and the final adder's
merged stage read -1.02 ns before repair, within the lane stages' -0.88 to -1.35 ns.

The derivative has 107 clock gates, against 129 in ``vshader``.

=======================  ===========  ===========
Group                    vshader_l2   vshader
=======================  ===========  ===========
Pipeline                 45           55
Sequencer control        1            1
Datapath stages          21           33
Sequencer and fetch      8            8
Free running             32           32
=======================  ===========  ===========

The 21 datapath gates are five for each lane, three for the first adder, one for the p0+p1 hold
register, one for the final adder's register, five for the held results and one for the result
register.

The final adder's first stage, alignment and addition of p0+p1 and p2+p3 in one cycle, is the stage
that the derivative adds to the datapath's timing. It is timed like every other path, with no
exception, and its slack at synthesis and placement is recorded in runs/.
