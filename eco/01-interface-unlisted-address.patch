diff -ruN base/doc/interface.rst work/doc/interface.rst
--- base/doc/interface.rst
+++ work/doc/interface.rst
@@ -118,8 +118,9 @@
 ------------------
 
 ``rst_core_n`` must stay low for at least one ``clk_core`` period. The outcomes
-below are those of releases 1.3 and 1.4, whose register port is the same. Edges are ``clk_cfg``
-rising edges, counted from the fall or the rise of ``rst_core_n``.
+below are those of releases 1.3, 1.4 and 1.5, whose register port handshake is
+the same. Edges are ``clk_cfg`` rising edges, counted from the fall or the rise
+of ``rst_core_n``.
 
 ==================================  ==========================================
 Case                                Outcome
@@ -173,9 +174,14 @@
 ============
 
 Addresses are word addresses. An address not listed reads 0 and ignores
-writes, and is acknowledged like any other. Fields not listed read 0. No
-writable field lies above bit 15, so bits 31 to 16 of ``cfg_wdata`` are never
-read.
+writes, and is acknowledged like any other. From release 1.5 such an access,
+read or write, also sets ``STICKY`` bit 10, so that the controller can tell
+that its software touched an address outside the map. Fields not listed read
+0, and so do the unused indices inside a block (``0x01B``, ``0x026`` and
+``0x027`` are not listed). Only the address decides: a write to a read-only
+register, a read of a write-only one (which returns 0) and a write to fields
+that a listed register does not have set no flag. No writable field lies above
+bit 15, so bits 31 to 16 of ``cfg_wdata`` are never read.
 
 =======  =================  ======  ===========================================
 Address  Name               Access  Fields
@@ -190,7 +196,8 @@
                                     [10] delays stale
 0x003    ``STICKY``         W1C     [3:0] lane overflow, [7:4] lane loss,
                                     [8] delay lines restarted, [9] delay-line
-                                    overflow
+                                    overflow, [10] access to an address not
+                                    listed (release 1.5)
 0x004    ``LOOP_STARTS``    RO      [15:0] loop start count
 0x005    ``DESKEW_STARTS``  RO      [15:0] deskew start count
 0x006    ``LAG_COMMIT``     WO      [15:0] clears the lag stale mark if equal
@@ -217,6 +224,12 @@
 A lane flag (``STICKY`` bits 7 to 0) is set only by an overflow or a loss on
 that lane, and a reset of one domain alone never sets one.
 
+Bit 10 is set on ``clk_core`` in the cycle in which the register file serves
+an access whose address is not listed, which is the cycle in which a write
+would take effect, before its ``cfg_ack``. A reset alone never sets it. It is
+cleared by a write of 1 to ``STICKY`` bit 10 and by ``rst_core_n``. The rows
+below give its outcome beside the other flags'.
+
 ==================================  ==========================================
 Case                                Outcome
 ==================================  ==========================================
@@ -226,6 +239,29 @@
 ``rst_core_n`` low                  Every flag clears. None is set when the
                                     reset ends.
 ``rst_cfg_n`` low                   No flag sets or clears.
+unlisted access, ``rst_core_n``     Bit 10 clears with the others. The
+low before its ``cfg_ack``          access is served once after the reset,
+                                    as the port's reset table says, and sets
+                                    bit 10 then, whether or not the core had
+                                    served it before the reset. A fall less
+                                    than one core period ahead of the edge
+                                    that raises the access's ``cfg_ack`` may
+                                    act from the next edge only. That
+                                    ``cfg_ack`` then rises, the access is not
+                                    served again, and bit 10 stays clear.
+unlisted access, ``rst_cfg_n`` low  Bit 10 is set if the access had reached
+before its ``cfg_ack``              the register file before the reset, as a
+                                    write that had reached the registers
+                                    stays done. A request that the reset
+                                    drops does not set it.
+``rst_cfg_n`` during a core reset   Every flag is clear. The dropped request
+                                    does not set bit 10.
+``phy{n}_rst_n`` low                The reset neither sets nor clears bit
+                                    10. An unlisted access during it sets bit
+                                    10 as usual, because the port and the
+                                    register file are not in that reset.
+unlisted access in the first cycle  Taken and served normally, and sets bit
+after any reset ends                10.
 overflow or loss before a lane      The flag is set if the event's toggle
 reset                               flipped before ``phy{n}_rst_n`` fell,
                                     which is two ``rclk`` edges after the
@@ -258,7 +294,11 @@
 start in the same cycle as a commit          The start wins and the mark stays.
 write to ``COEF[q]`` in a cycle where the    The write wins.
 coefficient adapts
-``STICKY`` W1C in the cycle a flag is set    The flag stays set.
+``STICKY`` W1C in the cycle a flag is set    The flag stays set. Bit 10 is set
+                                             and cleared only by accesses, and
+                                             the port serves one at a time, so
+                                             its set and its clear never fall
+                                             in one cycle.
 ===========================================  ==================================
 
 SRAM delay lines
diff -ruN base/doc/spec.rst work/doc/spec.rst
--- base/doc/spec.rst
+++ work/doc/spec.rst
@@ -429,6 +429,16 @@
 because ``core_up`` can stay high up to the third edge after a short reset
 pulse, and the copy must not release the port before it has fallen.
 
+From release 1.5 (ECO 2) the register file also flags an access to an address
+that the map does not list. In the cycle in which ``access_valid`` serves an
+access, the served address is decoded, and an address outside the map sets
+``STICKY`` bit 10, whether the access reads or writes. The access itself is
+unchanged: it reads 0, writes nothing and is acknowledged. The flag clears on
+a write of 1 to bit 10 and with the core reset, like the other flags. A set
+and a clear both come from an access, and only one access is served at a time,
+so they never meet. On the release 1.4 layout the change is made in metal
+alone, from the spare cells beside the register file (runs/21-eco2.rst).
+
 A fall of ``rst_core_n`` must reach the port's flops within one core period
 (0.8889 ns) from the pin, through the copy's asynchronous clear. The top's
 functional constraints bound that path (the constraints document, register
@@ -703,6 +713,16 @@
 nine chains of 600, which set the count at eleven. ASAP7's scan flop has only
 an inverted output and no asynchronous reset, so chains invert, and flops with an asynchronous reset take a scan mux.
 
+From release 1.5 one flop of the top is on no chain: ``STICKY`` bit 10, which
+ECO 2 made from a spare flop in metal alone. Joining a chain would need a scan
+mux and an inverted ``scan_en`` from the spares, would cut a chain and change
+its length and polarity, and would reroute that chain's nets, so the flag stays
+off the chains. Its own state and the faults of the gates that feed only it
+(about 150 stuck-at faults, 0.05% of the top's, by the design review's
+estimate) are not tested by scan, and in a capture that serves a read of
+``STICKY`` its unknown state reaches ``ack_rdata[10]``. The floorplan check
+accepts it by name as a used spare.
+
 The lane's chains are stitched by location after global placement. Each
 domain's flops are cut into vertical stripes of equal count, one a chain,
 and a chain runs down the west half of its stripe and back up the east half,
