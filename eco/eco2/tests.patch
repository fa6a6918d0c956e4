--- a/tests/cases/top_leak_lag0.ops.hex
+++ b/tests/cases/top_leak_lag0.ops.hex
@@ -40,4 +40,5 @@
 0000016f0200000000000001000000000000000000000000
 0000018f0200000000000002000000000000000000000000
 000001af0200000000000003000000000000000000000000
+000003380700030000000000000000000000000000000000
 00000dc00f00000000000020000000000000000000000000
--- a/tests/cases/top_targets.ops.hex
+++ b/tests/cases/top_targets.ops.hex
@@ -59,6 +59,7 @@
 000001af0200000000001ffd000000000000000000000000
 000001cf0200000000001ffa000000000000000000000000
 000001ef0200000000001ff7000000000000000000000000
+000002940700020000000000000000000000000000000000
 0000078f0200000000000008000000000000000000000000
 000007af0200000000000009000000000000000000000000
 000007cf020000000000000a000000000000000000000000
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -650,6 +650,10 @@
         launch = 32 * (60 + lane) + 15
         case.ping(launch, lane, 2)
         case.echo(lane, launch + 1 + 32 * 9, chips[lane], 4000, -0.6, 1.0)
+    # the bench disables and enables the converter inside lane 0's first return
+    first_return = 32 * (12 + ranges[0]) + 16
+    case.hook(first_return + 100, 2)
+    assert first_return + 100 < first_return + 32 * taps_count[0]
     case.noise(generator, 300)
     top = top_case(case, minimum_lines=2)
     for lane in range(4):
@@ -709,6 +713,8 @@
     for lane in range(4):
         case.ping(32 * (10 + lane) + 15, lane, 0)
     case.echo(0, 32 * 10 + 16 + 32 * 14, chips, 7000)
+    # the bench pulses scan_mode inside the return
+    case.hook(32 * 10 + 16 + 32 * 14 + 40, 3)
     case.noise(generator, 100)
     top = top_case(case)
     history = top.canceller.history
