vshader interface
=================

The block has two streams on the core clock, a ring node on the ring clock, and the clock, reset and
scan pins. Every output comes from a register. Every input goes to a register through buffers only,
except ``vary_ready``, which acts in the cycle in which it is sampled, and the ring input, whose node
compare and slot choice lie in front of the node's output register within the 11 ns that its budget
leaves.

Ports
-----

=====================  ====  =====  ===========  =====  ==========================================
Port                   Dir   Width  Clock        Edge   Function
=====================  ====  =====  ===========  =====  ==========================================
``clk``                in    1                   south  core clock, 7.5 ns
``rst_n``              in    1      async        south  core reset, active low
``ring_clk``           in    1                   south  ring clock, 20 ns
``ring_rst_n``         in    1      async        south  ring reset, active low
``attr_valid``         in    1      clk          west   attribute word offered
``attr_data``          in    128    clk          west   attribute word, x in bits 31:0
``attr_ready``         out   1      clk          west   attribute word will be taken
``vary_valid``         out   1      clk          east   varying word offered
``vary_data``          out   128    clk          east   varying word, x in bits 31:0
``vary_ready``         in    1      clk          east   varying word taken
``ring_in_valid``      in    1      ring_clk     north  flit on ``ring_in_data``
``ring_in_data``       in    64     ring_clk     north  incoming flit
``ring_out_valid``     out   1      ring_clk     north  flit on ``ring_out_data``
``ring_out_data``      out   64     ring_clk     north  outgoing flit
``scan_en``            in    1                   south  scan shift, high in shift
``test_mode``          in    1                   south  resets straight from their pins
``scan_in``            in    17                  south  chain inputs, bit 16 on ``ring_clk``
``scan_out``           out   17                  south  chain outputs, low in functional mode
=====================  ====  =====  ===========  =====  ==========================================

Port timing counts from the mean clock arrival at our registers: 3.0 ns of input and output delay on
the attribute stream, 3.4 ns on the varying stream, 9 ns on the ring, and 3.0 ns elsewhere. In shift
both clocks run at 40 ns with 10 ns of port delay.

Streams
-------

Both streams transfer a word at each rising edge of ``clk`` at which valid and ready are both high.

Attribute stream
    ``attr_ready`` is registered. Every word offered while it is high is taken and kept, in order.
    The word goes to a pin register at every edge and into the FIFO one edge later, so
    ``attr_ready`` falls while two entries are still free. An idle block takes eight words before
    ``attr_ready`` stays low. The sender may drop ``attr_valid`` at any time.

Varying stream
    ``vary_valid`` and ``vary_data`` come from the output register, which holds the oldest word. A
    word stays on the port, unchanged, until it is taken. When ``vary_ready`` is high at an edge with
    ``vary_valid`` high, the output register loads the next word at that same edge, so words can leave
    at every edge.

The words of a batch follow program order: for each IN (or OUT), vertex 0 to vertex 15.

Ring
----

The node is one register stage on a daisy-chained ring. A flit is 64 bits.

=======  ======  ==================================================================
Bits     Field   Meaning
=======  ======  ==================================================================
63:62    kind    0 write request, 1 read request, 2 response, 3 error response
61:56    node    a request's destination; a response's source
55:48    tag     chosen by the requester, returned in the response
47:46    --      zero
45:32    addr    word address (below)
31:0     data    write data, read data, or zero
=======  ======  ==================================================================

At each rising edge of ``ring_clk`` the node loads its output register from ``ring_in``. A request
whose node field is ``NODE_ID`` (1) is consumed: it leaves an empty slot, which carries a response if
one is waiting. Every other flit passes unchanged, one cycle later. Responses name our node, return
the request's tag and address, and carry the read data of a successful read or else zero.

A request is accepted when it enters the request FIFO unmarked (see "Ring requests during a core
reset"). Every request to the node is answered exactly once, unless both resets empty the crossing
while it waits (see "Both resets together"). Responses leave in the order of their requests, except
refusals in the request's own slot, which are answered at once with an error. A request is refused so
when it finds the request FIFO full or when the node sees the core in reset. With the request and
response FIFOs eight entries deep, requests at one per ``ring_clk`` cycle never fill them while the
core is serving, which it does not for at least 16 ``clk`` cycles after a core reset, because a
request gives its entry back at the fourth or fifth ``ring_clk`` edge after the node takes it (the
push at the next edge, the pointer crossing, the access and the return crossing).

Outside the reset rules below, either clock may stop low and restart at its rated period, and the
block goes on where it stopped. Requests that arrive while ``clk`` is stopped wait in the request
FIFO, and one that finds it full is refused in its own slot.

Address map
~~~~~~~~~~~

Addresses count 32-bit words.

==================  ========  ================================================================
Address             Access    Contents
==================  ========  ================================================================
0x0000 - 0x07FF     RW        instruction store: instruction addr[10:2], word addr[1:0]
                              (word 0 is bits 31:0 of the instruction)
0x0800 - 0x0BFF     RW        constant store: constant addr[9:2], component addr[1:0] (0 = x)
0x1000              RW        CTRL: bit 0 run
0x1001              RW        START_PC: bits 8:0
0x1002              RO        STATUS: bit 0 idle, bits 7:4 error code, bits 24:16 error PC
0x1003              RO        BATCHES: bits 31:0, completed batches since the core reset,
                              wrapping to 0
==================  ========  ================================================================

Unlisted bits read as zero. Every other address, and a write to a read-only register, gets an error
response and changes nothing.

Writing CTRL with the run bit set clears the error code and error PC and starts the shader when it is
idle. Clearing the run bit lets the current batch finish, after which the shader goes idle. START_PC
takes effect at the next batch start. An error clears the run bit, and a CTRL write served in the cycle
that reports the error loses to it. A run bit set after the error starts the next batch once the
failed batch has drained (specification, "Restart after an error").

Store access and the shader
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stores can be read and written only while the shader is idle, which includes the wait for the
first attribute word of a batch. At other times a store access is refused with an error response and
changes nothing. A store or START_PC write accepted during the wait makes the sequencer fetch the
first instruction and its constant again before the batch starts, so the batch runs the new code.
The batch then starts no sooner than six core cycles after the write is performed, so writes six or
fewer cycles apart hold it off. Store reads during the wait delay the start by at most one cycle each.
CTRL, START_PC, STATUS and BATCHES can be accessed at any time. Requests are served in order, one at a
time; the core performs a write in the same cycle in which it sends its response.

Resets
------

Each reset pin is synchronized on its own clock, and each domain leaves reset at the second rising
edge of its clock after its pin rises. The core takes its reset at the second ``clk`` edge after
``rst_n`` falls, or at the third when the synchronizer resolves late, and a pulse of any width, also
one while ``clk`` is stopped, holds it in reset for at least one cycle once the clock runs. After a
pulse during which at most one ``clk`` edge came, the core leaves reset at the third edge after
``rst_n`` rises.
``attr_ready``, ``vary_valid`` and the ring node's register stage take their reset as soon as their
pin falls. The ring node takes its first flit at the third ``ring_clk`` edge after ``ring_rst_n``
rises. ``attr_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, so the first attribute
word moves at the fourth. The stores' contents and the registers of the register file survive a
reset asserted at any moment.

Core reset alone (``rst_n``)
    ``attr_ready`` and ``vary_valid`` fall at once, so no stream word moves until the core leaves
    reset. The core goes on for up to two ``clk`` edges, and a ring request that it serves in those
    edges is performed and answered normally, except a store read whose data, due two cycles after
    it is served, come after the core has taken its reset, which is answered with an error. From
    its reset on, both stream FIFOs are emptied, the sequencer stops, and CTRL, START_PC, STATUS and
    BATCHES clear. In reset the core answers each request that reaches it with an error and performs
    none. After it leaves reset it answers marked requests with an error once the view has held for
    four ``clk`` cycles, and serves unmarked requests from 16 ``clk`` cycles after it leaves reset,
    once the ring side's view of the reset has ended (below). The ring node goes on running:
    a request waiting for the core, or arriving during the reset, is answered with an error (below),
    and responses already queued leave as normal. A write answered with an error did not happen.

Ring reset alone (``ring_rst_n``)
    The node's register stage clears at once and ``ring_out_valid`` stays low. A flit that the node
    takes at an edge before which ``ring_rst_n`` fell is dropped, so the ring must carry no valid flit
    until the third ``ring_clk`` edge after ``ring_rst_n`` rises. A request taken before the fall is
    answered after the reset, and so is a response that the reset clears from the register stage
    before the stage has passed it on. The shader goes on running.

Both resets together
    The request and response FIFOs of the crossing are emptied too. The crossing clears for certain
    when both pins are low together for four ``ring_clk`` cycles with ``ring_clk`` running, never
    when one pin rises more than three ``ring_clk`` cycles before the other falls, and otherwise in
    both halves or in neither. It clears only while ``ring_clk`` runs. Requests waiting in the
    request FIFO and responses waiting in the response FIFO when it clears are dropped, and never
    answered or sent. A write that the core performed before the clear stays performed, although its
    response is dropped. When the crossing does not clear, each reset acts as it does alone.

In ``test_mode`` the resets reach the logic straight from their pins, the crossing clears while both
pins are low, and the ring carries no defined transfer. The tester moves data only through the scan
chains.

Ring requests during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node follows the core reset through a two-flop synchronizer on ``ring_clk`` that samples the
core reset asserted at once. This view starts at the third ``ring_clk`` edge after ``rst_n`` falls,
or at the fourth when the first edge comes before the reset has reached the synchronizer, which the
constraints allow to take up to one ``clk`` period (7.5 ns) after the fall. A request that the node
takes before the view starts may enter the crossing, where it is marked. The view ends at the second
``ring_clk`` edge after the core leaves reset, or at the third on the same condition, and the node
takes a request normally from the edge after. So a request at the one edge at each end that can fall
either way is refused, or marked, or served normally. Without wire delays, as in simulation, the view
starts exactly at the third edge and ends exactly at the second. With the core clock stopped the core
leaves reset only once the clock runs again, so the view lasts until then. A ring reset does not
clear the view, so ``ring_clk`` must run through a ring reset for the node to follow the core. In
``test_mode`` the node follows no core reset.

==============================================  ================================================
Request                                         Outcome
==============================================  ================================================
Served by the core before it takes its reset    performed and answered normally; a store read
                                                whose data come after the core takes its reset
                                                is answered with an error
Reaches the core while it is in reset           answered with an error and not performed
Waits for the core through its reset            marked, as below, if the view saw the reset;
                                                otherwise served normally from 16 ``clk`` cycles
                                                after the core leaves reset
Arrives while the view holds                    refused at once in its own slot with an error,
                                                as one that finds the request FIFO full; it
                                                never enters the crossing
Waits in the request FIFO when the view         marked at the next ``ring_clk`` edge; the core
begins, or enters it at one of the edges        answers it with an error and does not perform
before the view starts                          it, in request order, when it serves it; it
                                                counts as refused, not accepted
Response already in the response FIFO           leaves as normal
Accepted after the view ends                    served normally
==============================================  ================================================

So no request that waits or arrives while the view holds is performed, whether or not the core clock
runs. A marked request is answered with an error when it reaches the core in reset, or once the
view has held for four ``clk`` cycles, because only the core can take a request out of the
crossing. Responses still leave in the order of their requests, except
refusals, which are sent at once. The core serves an unmarked request only once the view has
ended, and the view starts within the 16 cycles that the core waits, so no request that waited
through a reset that the view saw is performed: by then it is marked, or the crossing's clear under
"Both resets together" has dropped it, for a pulse of any width. The node sees a core reset only
while ``ring_clk`` runs: a pulse that no ``ring_clk`` edge samples is not seen, and of the requests
that wait through it, those that reach the core during the reset get an error and the others are
served normally after it, as with a core reset during which ``ring_clk`` is stopped.

Where requests meet
-------------------

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
Store access while a batch runs               refused with an error response, store unchanged
Store write during the wait for the first     accepted; the first instruction and its constant
attribute word                                are fetched again before the batch starts
Register file read and write in one cycle     always different vertices, so never one address
Attribute FIFO push and pop in one cycle      both happen
Varying FIFO push and pop in one cycle        both happen; a full FIFO stalls the OUT, not the
                                              stream
Requests faster than the core serves them     queued in the request FIFO; one that finds it
                                              full is refused at once with an error
Request behind a store read                   served once the read has been answered, so the
                                              responses leave in request order
Write to CTRL and END in one cycle            the write wins; END reads the run bit after it
Write to CTRL and an error in one cycle       the error wins: the run bit is cleared and the code
                                              and PC are kept
Write of START_PC while a batch runs          used at the next batch start
CTRL write setting the run bit during HALT    kept; the next batch starts after the drain
Store access or START_PC write during HALT    accepted, as while idle; the next batch runs the
                                              new contents
============================================  ==================================================

Derivative vshader_l2
---------------------

``vshader_l2`` has the ports, clocks, budgets, resets, stream protocol, ring flits, address map and
meeting rules of ``vshader``, as given above. Only these differ:

===================================  ===============================================================
Item                                 vshader_l2
===================================  ===============================================================
Module and cell name                 ``vshader_l2``
Rate                                 32 core cycles for each instruction of a batch, 0.5 vertex
                                     instructions per cycle with the streams open; IN takes and OUT
                                     gives at most one word every two cycles in steady flow
Pin positions                        the same edges and layers, at positions along each edge that
                                     the integration notes give
===================================  ===============================================================

The order of the stream words, the outcome of every request and the values written are those of
``vshader``. A program gives the same varying words on both, and the cycles at which they appear
follow from the rate.
