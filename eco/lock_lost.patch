From 2a929d4e2908250429ab1640adf5805553dbfde8 Mon Sep 17 00:00:00 2001
From: Oshogbo-RTM maintainers <maintainers@users.noreply.oshogbo-rtm.example>
Date: Sun, 27 Dec 2026 07:55:32 +0000
Subject: [PATCH] Add lock_lost, status bit 4, and step the metal revision to 1

Reason: release 1.3 adds a sticky loss-of-lock flag for software, because
the status register of release 1.2 shows only the current lock state, so a
loss of lock between two reads goes unseen (Oshogbo-RTM interface, section
Lock lost). The change is made in metal on release 1.2's base layers, so
the metal revision steps from 0 to 1 and revision reads 0x00000101.

RTL: the lock unit computes locked_next apart and sets lock_lost in any
cycle in which locked is 1 and locked_next is 0 while the core is out of
reset; only a core reset clears it. STATUS_BITS is 5, so the snapshot
carries lock_lost as status bit 4 to the ring side and the status read
returns it at address 0x04. METAL_REVISION is 1.

Bench: revision reads 0x00000101 after every reset; the top bench keeps a
record of lock_lost and checks every status read against it, with exact
reads after the first lock, after losses and relocks, RX, TX, ring and
core resets; the lock unit bench checks lock_lost every cycle, including a
core reset that starts in the cycle of a loss; the ring node bench checks
status bit 4 through ring and core resets and a read in the first ring
cycle after each reset. A read request is passed on at every nonzero hop.

Model: the lock unit model gains the sticky lock_lost flag and two tests.
---
 model/README.rst               |   2 +-
 model/rtm_model/lock.py        |   9 +-
 model/tests/test_lock.py       |  40 ++++++
 rtl/oshogbo_rtm.sv             |   6 +-
 rtl/rtm_gearbox_lock.sv        |  38 ++++-
 rtl/rtm_pkg.sv                 |   6 +-
 tb/oshogbo_rtm_tb.sv           | 248 +++++++++++++++++++++++++++++----
 tb/unit/rtm_gearbox_lock_tb.sv | 143 +++++++++++++++++--
 tb/unit/rtm_ring_node_tb.sv    |  67 ++++++++-
 9 files changed, 507 insertions(+), 52 deletions(-)

diff --git a/model/README.rst b/model/README.rst
index f349458..4935393 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,7 +18,7 @@ Module          Contents
 ``scramble``    x^58 + x^39 + 1 scrambler and descrambler over bits 1 to 256
 ``transcode``   66b blocks and 256b/257b transcoding in both directions
 ``line``        symbols, codewords and 64-bit words in line order, framing
-``lock``        hunt, slip, epoch, ``lock_good`` and ``lock_bad``
+``lock``        hunt, slip, epoch, ``lock_good``, ``lock_bad`` and the sticky ``lock_lost`` flag
 ``fill``        frame tracking and idle-block insertion and deletion
 ``path``        TX path (blocks to words) and RX path (words to blocks)
 ``traffic``     frames, gaps and ordered sets for tests and examples
diff --git a/model/rtm_model/lock.py b/model/rtm_model/lock.py
index bcc74d7..2fe2bdb 100644
--- a/model/rtm_model/lock.py
+++ b/model/rtm_model/lock.py
@@ -24,6 +24,11 @@ class LockUnit:
         self.reset()
 
     def reset(self):
+        # Clear lock_lost on a core reset alone
+        self.lock_lost = False
+        self.restart()
+
+    def restart(self):
         self.locked = False
         self.epoch = 0
         self.good_count = 0
@@ -33,7 +38,8 @@ class LockUnit:
     def rx_reset(self):
         # Toggle the epoch so that no verdict from before the reset counts
         epoch = self.epoch
-        self.reset()
+        self.lock_lost |= self.locked
+        self.restart()
         self.epoch = epoch ^ 1
 
     def start_codeword(self):
@@ -52,6 +58,7 @@ class LockUnit:
                 self.bad_count += 1
                 if self.bad_count >= self.lock_bad:
                     self.locked = False
+                    self.lock_lost = True
                     self.good_count = 0
             else:
                 self.bad_count = 0
diff --git a/model/tests/test_lock.py b/model/tests/test_lock.py
index d24395a..355eeb0 100644
--- a/model/tests/test_lock.py
+++ b/model/tests/test_lock.py
@@ -114,6 +114,46 @@ class LockTest(unittest.TestCase):
         self.assertFalse(unit.locked)
         self.assertEqual(unit.start_codeword(), (FrameTag(0, False), 0))
 
+    def test_lock_lost_holds_until_a_core_reset(self):
+        unit = LockUnit(lock_good=2, lock_bad=2)
+
+        # The first lock leaves the flag low
+        run_verdicts(unit, [False, False, False])
+        self.assertTrue(unit.locked)
+        self.assertFalse(unit.lock_lost)
+
+        # One failure short of lock_bad keeps it low
+        run_verdicts(unit, [True, False, False])
+        self.assertTrue(unit.locked)
+        self.assertFalse(unit.lock_lost)
+
+        # A loss sets it, and a relock and an RX reset keep it
+        run_verdicts(unit, [True, True, True])
+        self.assertFalse(unit.locked)
+        self.assertTrue(unit.lock_lost)
+        run_verdicts(unit, [False, False, False])
+        self.assertTrue(unit.locked)
+        self.assertTrue(unit.lock_lost)
+        unit.rx_reset()
+        self.assertTrue(unit.lock_lost)
+
+        unit.reset()
+        self.assertFalse(unit.lock_lost)
+        print("  lock_lost: low at the first lock, set by a loss, kept by relock and RX reset, cleared by a core reset",
+              flush=True)
+
+    def test_rx_reset_sets_lock_lost_only_when_locked(self):
+        unit = LockUnit(lock_good=1)
+        unit.rx_reset()
+        self.assertFalse(unit.lock_lost)
+        tag, _ = unit.start_codeword()
+        unit.verdict(tag, False)
+        self.assertTrue(unit.locked)
+        self.assertFalse(unit.lock_lost)
+        unit.rx_reset()
+        self.assertFalse(unit.locked)
+        self.assertTrue(unit.lock_lost)
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/oshogbo_rtm.sv b/rtl/oshogbo_rtm.sv
index 605d922..53cfe91 100644
--- a/rtl/oshogbo_rtm.sv
+++ b/rtl/oshogbo_rtm.sv
@@ -89,6 +89,7 @@ module oshogbo_rtm
   logic [BEAT_BITS-1:0]  beat_symbols;
   logic [TAG_BITS-1:0]   beat_tag;
   logic                  locked;
+  logic                  lock_lost;
   logic                  verdict_valid;
   logic                  verdict_uncorrectable;
   logic [4:0]            verdict_error_count;
@@ -112,7 +113,8 @@ module oshogbo_rtm
     .beat_last             (beat_last),
     .beat_symbols          (beat_symbols),
     .beat_tag              (beat_tag),
-    .locked                (locked)
+    .locked                (locked),
+    .lock_lost             (lock_lost)
   );
 
   // Decoder and codeword buffer
@@ -314,7 +316,7 @@ module oshogbo_rtm
     .counters              (counter_values)
   );
 
-  assign status_values = {tx_reset_seen, rx_reset_seen, config_applied, locked};
+  assign status_values = {lock_lost, tx_reset_seen, rx_reset_seen, config_applied, locked};
 
   // Register ring and crossings to the core
   logic [CONFIG_BITS-1:0]           ring_config;
diff --git a/rtl/rtm_gearbox_lock.sv b/rtl/rtm_gearbox_lock.sv
index 471d149..d485a9f 100644
--- a/rtl/rtm_gearbox_lock.sv
+++ b/rtl/rtm_gearbox_lock.sv
@@ -20,7 +20,8 @@ module rtm_gearbox_lock
   output logic                 beat_last,
   output logic [BEAT_BITS-1:0] beat_symbols,
   output logic [TAG_BITS-1:0]  beat_tag,
-  output logic                 locked
+  output logic                 locked,
+  output logic                 lock_lost
 );
 
   // Six words cover the largest beat, its bit offset and the two reads in
@@ -309,6 +310,28 @@ module rtm_gearbox_lock
     beat_tag <= tag_now;
   end
 
+  // Next lock state, which the loss-of-lock flag compares with the current one
+  logic locked_next;
+
+  always_comb begin
+    locked_next = locked;
+    if (rx_reset_seen) begin
+      locked_next = 1'b0;
+    end else if (boundary && slip_now) begin
+      locked_next = locked;
+    end else if (bad_event && !locked) begin
+      locked_next = locked;
+    end else if (good_event && !locked) begin
+      if (good_count + 4'd1 >= lock_good) begin
+        locked_next = 1'b1;
+      end
+    end else if (bad_event && locked) begin
+      if (bad_count + 4'd1 >= lock_bad) begin
+        locked_next = 1'b0;
+      end
+    end
+  end
+
   // Run the lock state
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -320,8 +343,8 @@ module rtm_gearbox_lock
       reset_seen_previous <= 1'b0;
     end else begin
       reset_seen_previous <= rx_reset_seen;
+      locked <= locked_next;
       if (rx_reset_seen) begin
-        locked <= 1'b0;
         slip_pending <= 1'b0;
         good_count <= '0;
         bad_count <= '0;
@@ -337,7 +360,6 @@ module rtm_gearbox_lock
         good_count <= '0;
       end else if (good_event && !locked) begin
         if (good_count + 4'd1 >= lock_good) begin
-          locked <= 1'b1;
           good_count <= '0;
           bad_count <= '0;
         end else begin
@@ -345,7 +367,6 @@ module rtm_gearbox_lock
         end
       end else if (bad_event && locked) begin
         if (bad_count + 4'd1 >= lock_bad) begin
-          locked <= 1'b0;
           good_count <= '0;
           bad_count <= '0;
         end else begin
@@ -357,4 +378,13 @@ module rtm_gearbox_lock
     end
   end
 
+  // Flag a loss of lock until the next core reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock_lost <= 1'b0;
+    end else if (locked && !locked_next) begin
+      lock_lost <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/rtm_pkg.sv b/rtl/rtm_pkg.sv
index 33de33a..0413c1c 100644
--- a/rtl/rtm_pkg.sv
+++ b/rtl/rtm_pkg.sv
@@ -73,9 +73,9 @@ package rtm_pkg;
   localparam logic [5:0] ADDRESS_INSERTED_BLOCKS = 6'h0b;
   localparam logic [5:0] ADDRESS_DELETED_BLOCKS = 6'h0c;
 
-  // Revision register: base-layer revision 1, metal revision 0
+  // Revision register: base-layer revision 1, metal revision 1
   localparam logic [7:0] BASE_REVISION = 8'd1;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
   localparam logic [15:0] REVISION = {BASE_REVISION, METAL_REVISION};
 
   // Configuration reset values and legal minimums
@@ -90,7 +90,7 @@ package rtm_pkg;
   // Status and counters carried to the ring
   localparam int COUNTER_BITS = 32;
   localparam int COUNTERS = 5;
-  localparam int STATUS_BITS = 4;
+  localparam int STATUS_BITS = 5;
 
   // Scan chains: core, then RX, TX and ring
   localparam int SCAN_CHAINS = 16;
diff --git a/tb/oshogbo_rtm_tb.sv b/tb/oshogbo_rtm_tb.sv
index 43795e9..fa37532 100644
--- a/tb/oshogbo_rtm_tb.sv
+++ b/tb/oshogbo_rtm_tb.sv
@@ -404,6 +404,71 @@ module oshogbo_rtm_tb;
     rx_data <= line_word(rx_edges + 1, $realtime + rx_period / 2.0);
   end
 
+  // Expected lock_lost (status bit 4). A read may give either value while an
+  // event that sets or clears it is in flight and for 1 us after it has acted,
+  // since a snapshot is at most 1 us old, and 0 for 1 us after a ring reset,
+  // which clears the ring side's copy until the next snapshot lands.
+  localparam byte HUNTING = 0;
+  localparam byte LOCKED = 1;
+  localparam byte LOCK_UNKNOWN = 2;
+
+  byte     lock_expected = HUNTING;
+  bit      lost_due = 1'b0;
+  bit      lost_open = 1'b0;
+  bit      lost_unknown = 1'b0;
+  realtime lost_settled = -1.0e9;
+  realtime ring_released = -1.0e9;
+
+  function automatic void lost_begin(bit value);
+    lost_due = value;
+    lost_open = 1'b1;
+    lost_unknown = 1'b0;
+  endfunction
+
+  function automatic void lost_settle();
+    if (!lost_unknown) begin
+      lost_open = 1'b0;
+      lost_settled = $realtime;
+    end
+  endfunction
+
+  function automatic bit lost_allows(bit value);
+    return value == lost_due || lost_open || $realtime < lost_settled + 1000.0 ||
+           (!value && $realtime < ring_released + 1000.0);
+  endfunction
+
+  // A core reset clears lock_lost from its start
+  always @(negedge core_rst_n) begin
+    lost_begin(1'b0);
+    lock_expected = HUNTING;
+  end
+
+  always @(posedge core_rst_n) begin
+    lost_settle();
+  end
+
+  // An RX reset outside a core reset sets lock_lost if the unit was locked
+  bit rx_reset_loss = 1'b0;
+
+  always @(negedge rx_rst_n) begin
+    rx_reset_loss = 1'b0;
+    if (core_rst_n && lock_expected == LOCKED) begin
+      lost_begin(1'b1);
+      rx_reset_loss = 1'b1;
+    end else if (core_rst_n && lock_expected == LOCK_UNKNOWN) begin
+      lost_open = 1'b1;
+      lost_unknown = 1'b1;
+    end
+    lock_expected = HUNTING;
+  end
+
+  always @(posedge rx_rst_n) begin
+    if (rx_reset_loss) begin
+      lost_settle();
+    end
+    rx_reset_loss = 1'b0;
+  end
+
   // Comparison of the received block stream with the sent one
   localparam int STRICT = 0;
   localparam int LENIENT = 1;
@@ -535,6 +600,7 @@ module oshogbo_rtm_tb;
                      describe(expected[place]), resume_low, resume_low + 1));
     end
     resume_codeword = expected[place].codeword;
+    lock_expected = LOCKED;
     note($sformatf("forwarding resumes at %s", describe(expected[place])));
     repeat (place) begin
       void'(expected.pop_front());
@@ -596,6 +662,7 @@ module oshogbo_rtm_tb;
       if (compare_mode == ADMISSION || entry.codeword >= lenient_until) begin
         compare_mode = STRICT;
         anchors++;
+        lock_expected = LOCKED;
         note($sformatf("stream resumes at %s", describe(entry)));
       end
       record_match(entry, tx_time);
@@ -828,7 +895,7 @@ module oshogbo_rtm_tb;
 
   // Revision register, from the interface rather than the RTL package
   localparam bit [5:0]  REVISION_ADDRESS = 6'h05;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0100;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0101;
 
   int revision_reads = 0;
   int ring_releases = 0;
@@ -840,6 +907,7 @@ module oshogbo_rtm_tb;
       fail($sformatf("ring reset %0d ended with no revision read since", ring_releases));
     end
     ring_releases++;
+    ring_released = $realtime;
   end
 
   function automatic void ring_defaults();
@@ -859,6 +927,16 @@ module oshogbo_rtm_tb;
     return value;
   endfunction
 
+  // Check a status value against what the bench expects of lock_lost
+  function automatic void check_status(bit [31:0] value, string what);
+    if (value[31:5] != 0) begin
+      fail($sformatf("status reads %h with unused bits set %s", value, what));
+    end
+    if (!lost_allows(value[4])) begin
+      fail($sformatf("status reads %h %s, so lock_lost is %0d where %0d is due", value, what, value[4], lost_due));
+    end
+  endfunction
+
   // Send one word and sample what leaves the node in the next ring cycle.
   // Inputs change on the falling edge, because a task that drives on the
   // rising edge can reach the design's flops in the same time step.
@@ -898,7 +976,9 @@ module oshogbo_rtm_tb;
       if (response[31:0] != REVISION_VALUE) begin
         fail($sformatf("write of %h to revision answered %h, expected %h", data, response[31:0], REVISION_VALUE));
       end
-    end else if (address != ADDRESS_STATUS && !(address >= ADDRESS_CORRECTED_SYMBOLS && address <= ADDRESS_DELETED_BLOCKS)) begin
+    end else if (address == ADDRESS_STATUS) begin
+      check_status(response[31:0], "in the answer to a write");
+    end else if (!(address >= ADDRESS_CORRECTED_SYMBOLS && address <= ADDRESS_DELETED_BLOCKS)) begin
       if (response[31:0] != 0) begin
         fail($sformatf("write to unused address %h answered %h", address, response[31:0]));
       end
@@ -914,8 +994,8 @@ module oshogbo_rtm_tb;
     if (address <= ADDRESS_EB_HIGH && value != ring_registers[address]) begin
       fail($sformatf("address %h reads %0d, expected %0d", address, value, ring_registers[address]));
     end
-    if (address == ADDRESS_STATUS && value[31:4] != 0) begin
-      fail($sformatf("status reads %h with unused bits set", value));
+    if (address == ADDRESS_STATUS) begin
+      check_status(value, "on a read");
     end
     if (address == REVISION_ADDRESS && value != REVISION_VALUE) begin
       fail($sformatf("revision reads %h, expected %h", value, REVISION_VALUE));
@@ -969,9 +1049,10 @@ module oshogbo_rtm_tb;
   endtask
 
   // Read a request answered in the first ring cycle after a reset ends.
-  // The node may still be in reset then, so a dropped request passes, but
-  // a late or malformed answer fails.
-  task automatic ring_first_access(bit [5:0] address);
+  // After a ring or core reset the node may still be in reset then, so a
+  // dropped request passes, but a late or malformed answer fails. After a
+  // reset of another domain alone the ring runs on, and the answer is due.
+  task automatic ring_first_access(bit [5:0] address, bit answer_due = 1'b0);
     bit answered;
     bit [43:0] response;
     bit [31:0] value;
@@ -992,6 +1073,8 @@ module oshogbo_rtm_tb;
     if (answered) begin
       check_response(answered, response, RING_READ_RESPONSE, address);
       note($sformatf("ring request in the first cycle after the reset answered with %h", response[31:0]));
+    end else if (answer_due) begin
+      fail($sformatf("no answer to a request for address %h in the first ring cycle after a reset of another domain", address));
     end else begin
       note("ring request in the first cycle after the reset was dropped by the synchronized reset");
     end
@@ -1007,6 +1090,12 @@ module oshogbo_rtm_tb;
     if (address <= ADDRESS_EB_HIGH && response[31:0] != ring_registers[address]) begin
       fail($sformatf("address %h reads %0d after the reset, expected %0d", address, response[31:0], ring_registers[address]));
     end
+    if (address == ADDRESS_STATUS) begin
+      check_status(response[31:0], "in the first ring cycle after a reset");
+    end
+    if (address == REVISION_ADDRESS && response[31:0] != REVISION_VALUE) begin
+      fail($sformatf("revision reads %h in the first ring cycle after a reset, expected %h", response[31:0], REVISION_VALUE));
+    end
   endtask
 
   // Check pass-through, clamping and the unused and read-only addresses
@@ -1025,7 +1114,17 @@ module oshogbo_rtm_tb;
     if (!answered || response != word) begin
       fail($sformatf("response for another node left as %h", response));
     end
+
+    // Pass a read request on at every nonzero hop count
+    for (int hop = 1; hop < 16; hop++) begin
+      word = {4'(hop), RING_READ_REQUEST, 6'(hop), 32'h0000_0000};
+      ring_access(word, answered, response);
+      if (!answered || response != {4'(hop - 1), word[39:0]}) begin
+        fail($sformatf("read request with hop %0d left as %h", hop, response));
+      end
+    end
     ring_write(ADDRESS_LOCK_GOOD, 32'hffff_fff0);
+    ring_write(ADDRESS_LOCK_BAD, 32'h0000_0030);
     ring_write(ADDRESS_LOCK_BAD, 32'h0000_0012);
     ring_write(ADDRESS_EB_LOW, 32'h0000_0003);
     ring_write(ADDRESS_EB_HIGH, 32'h0000_0049);
@@ -1197,6 +1296,52 @@ module oshogbo_rtm_tb;
     wait_relock(restart, timeout, what);
   endtask
 
+  // Send a request in the first ring cycle after a reset while the caller goes on
+  task automatic first_access_fork(bit [5:0] address, bit answer_due);
+    ring_first_done = 1'b0;
+    fork
+      begin
+        ring_first_access(address, answer_due);
+        ring_first_done = 1'b1;
+      end
+    join_none
+  endtask
+
+  // Read lock_lost once no event or snapshot is in flight
+  task automatic check_lock_lost(string when);
+    bit [31:0] value;
+    realtime ready;
+    if (lost_open) begin
+      fail($sformatf("bench does not know lock_lost %s", when));
+    end
+    ready = (lost_settled > ring_released ? lost_settled : ring_released) + 1000.0;
+    if ($realtime < ready) begin
+      #(ready - $realtime);
+    end
+    ring_read(ADDRESS_STATUS, value);
+    note($sformatf("lock_lost reads %0d %s", value[4], when));
+  endtask
+
+  // Read the status until 1 us after a ring reset ends. Each read gives 0 or
+  // the core's lock_lost, and never 0 again once it has given 1.
+  task automatic watch_lock_lost(string when);
+    bit [31:0] value;
+    int cleared;
+    bit landed;
+    cleared = 0;
+    landed = 1'b0;
+    while ($realtime < ring_released + 1000.0) begin
+      ring_read(ADDRESS_STATUS, value);
+      if (landed && value[4] != lost_due) begin
+        fail($sformatf("lock_lost reads %0d %s after it had read %0d", value[4], when, lost_due));
+      end
+      landed |= value[4] == lost_due;
+      cleared += value[4] != lost_due;
+    end
+    note($sformatf("lock_lost gave %0d reads of 0 %s before the snapshot landed", cleared, when));
+    check_lock_lost(when);
+  endtask
+
   // Relock after a reset
   task automatic wait_relock(int restart, realtime timeout, string what);
     bit found;
@@ -1240,6 +1385,7 @@ module oshogbo_rtm_tb;
     check_revision("after power-up");
     #(settle_end - $realtime);
     calibrate_rx();
+    check_lock_lost("after the first lock");
   endtask
 
   // Lock tests. After lock_bad uncorrectable codewords the unit hunts from
@@ -1269,8 +1415,10 @@ module oshogbo_rtm_tb;
     for (int c = start; c <= start + bad; c++) begin
       codeword_state[c] = UNCORRECTABLE;
     end
+    lost_begin(1'b1);
     expect_relock(start + bad + 1, first,
                   $sformatf("relock after a %0d-bit slip with lock_good %0d and lock_bad %0d", offset, good, bad));
+    lost_settle();
     note($sformatf("line slipped %0d bits at codeword %0d: lock lost after %0d codewords, forwarding resumed in codeword %0d (first framed while locked %0d)",
                    offset, start, bad, resume_codeword, first));
   endtask
@@ -1282,8 +1430,10 @@ module oshogbo_rtm_tb;
       forced_errors[c] = $urandom_range(20, 16);
     end
     if (count >= bad) begin
+      lost_begin(1'b1);
       expect_relock(start + bad + 1, start + bad + good + 1,
                     $sformatf("%0d uncorrectable codewords with lock_bad %0d", count, bad));
+      lost_settle();
       note($sformatf("%0d uncorrectable codewords from %0d with lock_bad %0d: lock lost, forwarding resumed in codeword %0d",
                      count, start, bad, resume_codeword));
     end else begin
@@ -1293,6 +1443,36 @@ module oshogbo_rtm_tb;
     end
   endtask
 
+  // Reset TX alone, long enough to read the status in the reset or at the
+  // minimum length, and read revision in the first ring cycle after it
+  task automatic tx_reset_alone(bit long_hold);
+    bit [31:0] value;
+    bit found;
+    tx_rst_n = 1'b0;
+    receiver_restart(1'b1);
+    expect_admission();
+    repeat (4) @(posedge tx_clk);
+    tx_zero_check = 1'b1;
+    if (long_hold) begin
+      #(1500.0);
+      ring_read(ADDRESS_STATUS, value);
+      if (!value[3]) begin
+        fail($sformatf("status reads %h during a TX reset", value));
+      end
+    end else begin
+      #(50.0 - 4 * tx_period);
+    end
+    tx_zero_check = 1'b0;
+    tx_rst_n = 1'b1;
+    first_access_fork(REVISION_ADDRESS, 1'b1);
+    wait_anchor(5000.0, found);
+    wait (ring_first_done);
+    if (!found) begin
+      fail("no admitted block within 5 us of a TX reset");
+    end
+    note("TX reset alone passed");
+  endtask
+
   // Reset pulses
   task automatic core_reset_pulse(realtime length);
     core_rst_n = 1'b0;
@@ -1436,6 +1616,13 @@ module oshogbo_rtm_tb;
     if (status[1:0] != 2'b11) begin
       fail($sformatf("status reads %h while locked with the configuration applied", status));
     end
+    check_lock_lost("after losses of lock and relocks");
+
+    // Keep lock_lost through a TX reset and a ring reset
+    tx_reset_alone(1'b1);
+    check_lock_lost("after a TX reset");
+    ring_reset_pulse(50.0, ADDRESS_STATUS);
+    watch_lock_lost("after a ring reset");
   endtask
 
   // Configuration after a ring or core reset alone, after even and odd write counts
@@ -1468,12 +1655,16 @@ module oshogbo_rtm_tb;
       #(5000.0);
       ring_reset_pulse(50.0, ADDRESS_LOCK_GOOD);
       check_configuration("after a ring reset alone");
+      check_lock_lost("after a ring reset alone");
       check_eb_deletions("after the ring reset");
       check_lock_shift(LOCK_GOOD_DEFAULT, LOCK_BAD_DEFAULT, 1);
+      check_lock_lost("after a loss of lock");
       return;
     end
     core_reset_relock(50.0, 0, 5000.0, "a core reset");
     check_configuration("after a core reset alone");
+    check_lock_lost("after a core reset and relock");
+    check_revision("after a core reset alone");
     #(3000.0);
     ring_read(ADDRESS_INSERTED_BLOCKS, inserted);
     note($sformatf("%0d idle blocks inserted since the core reset", inserted));
@@ -1515,7 +1706,11 @@ module oshogbo_rtm_tb;
       rx_rst_n = 1'b0;
       #(50.0);
       rx_rst_n = 1'b1;
+      first_access_fork(REVISION_ADDRESS, 1'b1);
       relock(rx_offset, 4000.0, "an RX reset alone");
+      wait (ring_first_done);
+      check_lock_lost("after an RX reset while locked");
+      check_revision("after an RX reset alone");
       note("RX reset alone passed");
     end
 
@@ -1537,33 +1732,16 @@ module oshogbo_rtm_tb;
     if (value[1:0] != 2'b11) begin
       fail($sformatf("status reads %h after relocking from a core reset", value));
     end
+    check_lock_lost("after a core reset alone and relock");
+    check_revision("after a core reset alone");
     note("core reset alone passed");
     error_mode = ERRORS_LIGHT;
 
     // Reset TX alone, long enough to read its status, then at the minimum length
     for (int i = 0; i < 2; i++) begin
       #(2000.0 + $urandom_range(1000) * tx_period / 1000.0);
-      tx_rst_n = 1'b0;
-      receiver_restart(1'b1);
-      expect_admission();
-      repeat (4) @(posedge tx_clk);
-      tx_zero_check = 1'b1;
-      if (i == 0) begin
-        #(1500.0);
-        ring_read(ADDRESS_STATUS, value);
-        if (!value[3]) begin
-          fail($sformatf("status reads %h during a TX reset", value));
-        end
-      end else begin
-        #(50.0 - 4 * tx_period);
-      end
-      tx_zero_check = 1'b0;
-      tx_rst_n = 1'b1;
-      wait_anchor(5000.0, found);
-      if (!found) begin
-        fail("no admitted block within 5 us of a TX reset");
-      end
-      note("TX reset alone passed");
+      tx_reset_alone(i == 0);
+      check_revision("after a TX reset alone");
     end
 
     // Reset the ring alone and read in its first cycle
@@ -1607,6 +1785,10 @@ module oshogbo_rtm_tb;
         fail($sformatf("configuration not applied after a core reset %0d cycles into a transfer", delay));
       end
     end
+
+    // The bench does not follow the line through these resets, so the unit
+    // may have locked on its own before the RX reset below
+    lock_expected = LOCK_UNKNOWN;
     @(negedge rx_clk);
     rx_rst_n = 1'b0;
     #(50.0);
@@ -1630,6 +1812,7 @@ module oshogbo_rtm_tb;
     core_reset_relock(0.0, 0, 5000.0, "all resets together");
     check_configuration("after all resets together");
     check_revision("after all resets together");
+    check_lock_lost("after all resets together and relock");
     note("all resets together passed");
     wait_quiet(4);
   endtask
@@ -1676,13 +1859,17 @@ module oshogbo_rtm_tb;
       line_position = CODEWORD_BITS;
     end
     expect_lenient(32'h7fffffff);
+    lost_begin(1'b1);
+    lock_expected = HUNTING;
     #(3000.0);
+    lost_settle();
     compare_mode = IDLE_ONLY;
     #(5000.0);
     ring_read(ADDRESS_STATUS, value);
     if (value[0]) begin
       fail("lock asserted on an all-zero line");
     end
+    check_lock_lost("after the all-zero line");
     note($sformatf("all-zero line: no lock, %0d valid codewords of idle blocks received", received_codewords));
     line_zero = 1'b0;
     @(negedge rx_clk);
@@ -1848,6 +2035,8 @@ module oshogbo_rtm_tb;
           ring_first_access(ADDRESS_LOCK_GOOD);
         end else if (core && !watch) begin
           ring_first_access(ADDRESS_STATUS);
+        end else if (!core) begin
+          ring_first_access(REVISION_ADDRESS, 1'b1);
         end
         if (watch && ring && !core) begin
           watch_counters(zero_values, counters_before, 1'b1, release_time + 1000.0, what);
@@ -1903,8 +2092,8 @@ module oshogbo_rtm_tb;
     end
     if (ring) begin
       check_configuration($sformatf("after %s", what));
-      check_revision($sformatf("after %s", what));
     end
+    check_revision($sformatf("after %s", what));
     sweep_steps++;
     note($sformatf("%s: passed, counters %0d, %0d, %0d", what, counters_before[0], counters_before[1], counters_before[2]));
   endtask
@@ -2016,6 +2205,7 @@ module oshogbo_rtm_tb;
       "snapshot_sweep": run_snapshot_sweep();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_lock_lost("at the end of the run");
     note($sformatf("%0d blocks matched over %0d TX codewords", matched_blocks, received_codewords));
     if (ring_releases > revision_release) begin
       fail($sformatf("ring reset %0d ended with no revision read since", ring_releases));
diff --git a/tb/unit/rtm_gearbox_lock_tb.sv b/tb/unit/rtm_gearbox_lock_tb.sv
index 4c291d4..2949021 100644
--- a/tb/unit/rtm_gearbox_lock_tb.sv
+++ b/tb/unit/rtm_gearbox_lock_tb.sv
@@ -27,6 +27,7 @@ module rtm_gearbox_lock_tb;
   logic [BEAT_BITS-1:0] beat_symbols;
   logic [TAG_BITS-1:0]  beat_tag;
   logic                 locked;
+  logic                 lock_lost;
 
   // Run the clock until the test ends, so the run stops without $finish
   initial begin
@@ -53,7 +54,8 @@ module rtm_gearbox_lock_tb;
     .beat_last             (beat_last),
     .beat_symbols          (beat_symbols),
     .beat_tag              (beat_tag),
-    .locked                (locked)
+    .locked                (locked),
+    .lock_lost             (lock_lost)
   );
 
   int  errors = 0;
@@ -153,10 +155,17 @@ module rtm_gearbox_lock_tb;
         verdict_tag = verdict.tag;
       end
     end
+    look_ahead();
   end
 
   // Reference lock model, stepped one cycle behind the unit
   bit     model_locked = 1'b0;
+  bit     model_lock_lost = 1'b0;
+  bit     reset_previous = 1'b0;
+  bit     reset_at_loss = 1'b0;
+  bit     predict_loss = 1'b0;
+  longint predicted_loss_cycle = -1;
+  longint loss_cycle = -1;
   bit     model_epoch = 1'b0;
   bit     model_pending = 1'b0;
   int     model_good = 0;
@@ -193,18 +202,60 @@ module rtm_gearbox_lock_tb;
     return difference == 0;
   endfunction
 
+  // Whether a locked unit with no slip pending leaves lock at one edge
+  function automatic bit leaves_lock(input bit reset, input bit valid, input bit bad, input bit tag_epoch,
+                                     input int needed, inout int bad_count);
+    if (reset) begin
+      return 1'b1;
+    end
+    if (!valid || tag_epoch != model_epoch) begin
+      return 1'b0;
+    end
+    bad_count = bad ? bad_count + 1 : 0;
+    return bad && bad_count >= needed;
+  endfunction
+
+  // Find the edge at which a locked unit will leave lock, from the model one
+  // cycle behind, the previous cycle's inputs and the verdict just driven. A
+  // core reset armed for it starts at that edge.
+  function automatic void look_ahead();
+    int bad_count;
+    if (!(reset_at_loss || predict_loss) || !model_locked || model_pending) begin
+      return;
+    end
+    bad_count = model_bad;
+    if (leaves_lock(prior_reset, prior_verdict_valid, prior_verdict_bad || prior_verdict_tag[TAG_INVALID],
+                    prior_verdict_tag[TAG_EPOCH], int'(prior_lock_bad), bad_count)) begin
+      return;
+    end
+    if (leaves_lock(rx_reset_seen, verdict_valid, verdict_uncorrectable || verdict_tag[TAG_INVALID],
+                    verdict_tag[TAG_EPOCH], int'(lock_bad), bad_count)) begin
+      if (reset_at_loss) begin
+        rst = 1'b1;
+      end
+      predicted_loss_cycle = cycle + 2;
+      reset_at_loss = 1'b0;
+      predict_loss = 1'b0;
+    end
+  endfunction
+
   always @(posedge clk) begin
     bit boundary;
     bit slip_applied;
     bit counts;
     bit bad;
     bit slip_now;
+    bit was_locked;
 
     cycle++;
 
-    // Restart on a core reset
+    // Restart on a core reset, which clears both flags from its first edge
     if (rst) begin
+      if (reset_previous && (locked !== 1'b0 || lock_lost !== 1'b0)) begin
+        fail($sformatf("locked %b and lock_lost %b inside a core reset", locked, lock_lost));
+      end
       model_locked = 1'b0;
+      model_lock_lost = 1'b0;
       model_epoch = 1'b0;
       model_pending = 1'b0;
       model_good = 0;
@@ -289,6 +340,7 @@ module rtm_gearbox_lock_tb;
       end
 
       // Apply the previous cycle's reset and verdict as the unit does
+      was_locked = model_locked;
       counts = prior_verdict_valid && (prior_verdict_tag[TAG_EPOCH] == model_epoch) && !model_pending && !prior_reset;
       bad = prior_verdict_bad || prior_verdict_tag[TAG_INVALID];
       slip_now = model_pending || (counts && bad && !model_locked);
@@ -335,6 +387,12 @@ module rtm_gearbox_lock_tb;
       end
       model_reset_previous = prior_reset;
 
+      // Hold lock_lost from any loss of lock until the next core reset
+      if (was_locked && !model_locked) begin
+        model_lock_lost = 1'b1;
+        loss_cycle = cycle;
+      end
+
       // Close the codeword and queue its verdict
       if (beat_valid && beat_last && in_codeword) begin
         verdict_t verdict;
@@ -367,6 +425,9 @@ module rtm_gearbox_lock_tb;
       if (locked !== model_locked) begin
         fail($sformatf("locked is %b, expected %b", locked, model_locked));
       end
+      if (lock_lost !== model_lock_lost) begin
+        fail($sformatf("lock_lost is %b, expected %b", lock_lost, model_lock_lost));
+      end
 
       prior_reset = rx_reset_seen;
       prior_verdict_valid = verdict_valid;
@@ -375,6 +436,7 @@ module rtm_gearbox_lock_tb;
     end
     prior_lock_good = lock_good;
     prior_lock_bad = lock_bad;
+    reset_previous = rst;
   end
 
   // Test steps
@@ -435,6 +497,25 @@ module rtm_gearbox_lock_tb;
     hunt_slips = 0;
   endtask
 
+  task automatic expect_lock_lost(input logic value, input string when);
+    @(negedge clk);
+    if (lock_lost !== value) begin
+      fail($sformatf("lock_lost is %b %s, expected %b", lock_lost, when, value));
+    end
+    $display("gearbox_lock: lock_lost %b %s", lock_lost, when);
+  endtask
+
+  task automatic release_core_reset(input int cycles);
+    repeat (cycles) @(posedge clk);
+    @(negedge clk);
+    rst = 1'b0;
+    rx_reset_seen = 1'b0;
+    @(posedge clk);
+    while (awaiting_start) begin
+      @(posedge clk);
+    end
+  endtask
+
   // Stop a hung run
   initial begin
     repeat (3000000) @(posedge clk);
@@ -455,6 +536,7 @@ module rtm_gearbox_lock_tb;
     // Lock from one, two and three bits before the true offset
     set_threshold(lock_good, 4'd2);
     hunt_from("one bit, lock_good 2", 1);
+    expect_lock_lost(1'b0, "at the first lock");
     wait_codewords(6);
 
     force_bad = int'(lock_bad) - 1;
@@ -463,14 +545,17 @@ module rtm_gearbox_lock_tb;
       fail("lock lost after fewer than lock_bad uncorrectable codewords");
     end
     $display("gearbox_lock: kept lock through %0d uncorrectable codewords", int'(lock_bad) - 1);
+    expect_lock_lost(1'b0, "after one uncorrectable codeword fewer than lock_bad");
 
     realign(2);
     while (model_locked) begin
       @(posedge clk);
     end
     $display("gearbox_lock: lost lock after lock_bad uncorrectable codewords");
+    expect_lock_lost(1'b1, "after a loss of lock");
     set_threshold(lock_good, 4'd3);
     expect_lock("two bits, lock_good 3", 2);
+    expect_lock_lost(1'b1, "after the relock");
 
     set_threshold(lock_bad, 4'd2);
     wait_codewords(3);
@@ -567,20 +652,60 @@ module rtm_gearbox_lock_tb;
     repeat ($urandom_range(50, 1)) @(posedge clk);
     @(negedge clk);
     rst = 1'b1;
-    repeat (8) @(posedge clk);
-    @(negedge clk);
-    rst = 1'b0;
-    @(posedge clk);
-    while (awaiting_start) begin
-      @(posedge clk);
-    end
+    release_core_reset(8);
+    expect_lock_lost(1'b0, "after a core reset");
     hunt_from("after core reset", 2);
+    expect_lock_lost(1'b0, "at the first lock after a core reset");
     wait_codewords(1);
     repeat (20) @(posedge clk);
     pulse_rx_reset(55);
+    expect_lock_lost(1'b1, "after an RX reset while locked");
     hunt_from("after a second RX reset", 1);
+    expect_lock_lost(1'b1, "after the relock");
     wait_codewords(4);
 
+    // Core reset from the edge at which lock_bad uncorrectable codewords drop lock
+    force_bad = int'(lock_bad);
+    reset_at_loss = 1'b1;
+    while (reset_at_loss) begin
+      @(posedge clk);
+    end
+    release_core_reset(8);
+    if (force_bad != 0) begin
+      fail("the core reset came before every forced uncorrectable codeword had closed");
+    end
+    expect_lock_lost(1'b0, "after a core reset that starts at a loss of lock");
+    hunt_from("after a core reset at a loss of lock", 2);
+    expect_lock_lost(1'b0, "at the first lock after it");
+    wait_codewords(2);
+
+    // Core reset and RX reset from the same edge while locked
+    @(negedge clk);
+    while (locked !== 1'b1) begin
+      @(negedge clk);
+    end
+    rx_reset_seen = 1'b1;
+    rst = 1'b1;
+    release_core_reset(8);
+    expect_lock_lost(1'b0, "after a core reset that starts with an RX reset");
+    hunt_from("after a core and RX reset together", 3);
+    expect_lock_lost(1'b0, "at the first lock after it");
+    wait_codewords(2);
+
+    // Loss of lock at the edge that the bench predicts
+    force_bad = int'(lock_bad);
+    predict_loss = 1'b1;
+    while (model_locked) begin
+      @(posedge clk);
+    end
+    if (predict_loss || loss_cycle != predicted_loss_cycle) begin
+      fail($sformatf("lock lost in cycle %0d, predicted %0d", loss_cycle, predicted_loss_cycle));
+    end
+    expect_lock_lost(1'b1, "after a loss of lock with no reset");
+    expect_lock("relock at the same offset", 0);
+    expect_lock_lost(1'b1, "after the relock");
+    wait_codewords(2);
+
     $display("gearbox_lock: %0d codewords, %0d slips, %0d errors", codewords, slips, errors);
     if (errors == 0) begin
       $display("UNIT PASS");
diff --git a/tb/unit/rtm_ring_node_tb.sv b/tb/unit/rtm_ring_node_tb.sv
index 930805d..2a808e3 100644
--- a/tb/unit/rtm_ring_node_tb.sv
+++ b/tb/unit/rtm_ring_node_tb.sv
@@ -111,7 +111,7 @@ module rtm_ring_node_tb;
 
   // Revision register, from the interface rather than the RTL package
   localparam logic [5:0]  REVISION_ADDRESS = 6'h05;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   function automatic logic [43:0] ring_word(input logic [3:0] hop, input logic [1:0] kind,
                                             input logic [5:0] address, input logic [31:0] data);
@@ -126,6 +126,9 @@ module rtm_ring_node_tb;
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     ring_in_data = {$urandom, $urandom};
+    if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
+      fail($sformatf("ring output unknown: valid %b, data %h", ring_out_valid, ring_out_data));
+    end
     valid = ring_out_valid;
     received = ring_out_data;
     accesses++;
@@ -298,6 +301,28 @@ module rtm_ring_node_tb;
     end
   end
 
+  // Read the status until a deadline. Reads give 0 until the snapshot lands
+  // and the value after it, never 0 again, and the value from the deadline on.
+  task automatic watch_status(input logic [31:0] value, input realtime deadline, input string what);
+    logic [31:0] read_value;
+    bit          landed;
+    int          cleared_reads;
+    landed = 1'b0;
+    cleared_reads = 0;
+    while ($realtime < deadline) begin
+      access(RING_READ_REQUEST, ADDRESS_STATUS, '0, read_value);
+      if (read_value == value) begin
+        landed = 1'b1;
+      end else if (read_value != 32'h0 || landed) begin
+        fail($sformatf("%s: status reads %h, expected %s%h", what, read_value, landed ? "" : "0 or ", value));
+      end else begin
+        cleared_reads++;
+      end
+    end
+    expect_read(ADDRESS_STATUS, value, $sformatf("%s, after 1 us", what));
+    $display("  status %s: %0d reads of 0, then %h", what, cleared_reads, value);
+  endtask
+
   // Watchdog
   initial begin
     #(500_000_000);
@@ -395,8 +420,8 @@ module rtm_ring_node_tb;
     counting = 1;
     #(20_000_000);
     check_counters("traffic");
-    for (int pattern = 0; pattern < 16; pattern++) begin
-      core_status = 4'(pattern);
+    for (int pattern = 0; pattern < 32; pattern++) begin
+      core_status = pattern[4:0];
       #(TRANSFER_LIMIT_PS);
       expect_read(ADDRESS_STATUS, 32'(pattern), "status");
     end
@@ -461,6 +486,42 @@ module rtm_ring_node_tb;
       if (round % 8 == 0) $display("  %s %0d: core uses %h after %0d writes", name, round, core_config, writes);
     end
 
+    // Status across a ring reset: cleared on the ring side until the next
+    // snapshot, then the core's value again
+    $display("phase: status across ring resets");
+    core_status = 5'h10;
+    #(TRANSFER_LIMIT_PS);
+    expect_read(ADDRESS_STATUS, 32'h10, "lock_lost before a ring reset");
+    pulse_reset(1, 0);
+    @(negedge ring_rst);
+    watch_status(32'h10, $realtime + TRANSFER_LIMIT_PS, "after a ring reset alone");
+
+    // Hold the core in reset past the ring's release, so that no snapshot can come
+    core_status = 5'h1f;
+    #(TRANSFER_LIMIT_PS);
+    ring_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    #(RESET_MINIMUM_PS);
+    ring_rst_n = 1'b1;
+    @(negedge ring_rst);
+    begin
+      realtime held_until;
+      held_until = $realtime + TRANSFER_LIMIT_PS;
+      while ($realtime < held_until) begin
+        expect_read(ADDRESS_STATUS, 32'h0, "ring out of reset, core still in reset");
+      end
+    end
+    core_rst_n = 1'b1;
+    @(negedge core_rst);
+    watch_status(32'h1f, $realtime + TRANSFER_LIMIT_PS, "after the core leaves reset");
+    check_config_in_use("after a ring reset with the core held in reset");
+
+    // Status in the first ring cycle after a core reset alone
+    pulse_reset(0, 1);
+    @(negedge core_rst);
+    expect_read(ADDRESS_STATUS, 32'h1f, "first cycle after a core reset");
+    check_config_in_use("after a core reset alone");
+
     // A write in the first ring cycle after a ring reset
     pulse_reset(1, 0);
     @(negedge ring_rst);
