diff --git a/model/bmc_model.py b/model/bmc_model.py
index 8fb64c3..ae89b59 100644
--- a/model/bmc_model.py
+++ b/model/bmc_model.py
@@ -31,7 +31,7 @@ ADDRESS_RESIDUAL_RE    = 0x200
 ADDRESS_RESIDUAL_IM    = 0x300
 ADDRESS_RESIDUAL_POWER = 0x400
 
-ID_VALUE = 0x424D4301
+ID_VALUE = 0x424D4302
 
 # writable registers: reset value and used bits
 WRITABLE = {
@@ -288,8 +288,13 @@ def coefficient_word(p, held, epoch, coefficient):
     return (p << 40) | (int(held) << 39) | ((epoch & 0x7F) << 32) | pack_complex(coefficient)
 
 
-def delay_word(region, epoch, delay):
-    return (1 << 47) | (region << 40) | ((epoch & 0x7F) << 32) | ((delay & 0xFFFF) << 16)
+def region_held(flags):
+    """Held flag of a delay word from its region's 32 held flags"""
+    return all(flags)
+
+
+def delay_word(region, held, epoch, delay):
+    return (1 << 47) | (region << 40) | (int(held) << 39) | ((epoch & 0x7F) << 32) | ((delay & 0xFFFF) << 16)
 
 # ==============================================================================
 # Block
@@ -390,6 +395,7 @@ class Bmc:
         active = self.active
         epoch = self.completed_epochs
         words = []
+        held_pairs = []
         for p in range(PAIRS):
             power, real_sum, imaginary_sum = self.accumulator[3 * p:3 * p + 3]
             coefficient = self.coefficient(p)
@@ -407,11 +413,13 @@ class Bmc:
                 if coefficient != stepped:
                     self.statistics["coefficient_saturations"] = self.statistics.get("coefficient_saturations", 0) + 1
             self.coefficients[p] = pack_complex(coefficient)
+            held_pairs.append(held)
             words.append(coefficient_word(p, held, epoch, coefficient))
 
         for region in range(REGIONS):
             region_coefficients = [self.coefficient(BINS * region + i) for i in range(BINS)]
-            words.append(delay_word(region, epoch, region_delay(region_coefficients)))
+            held = region_held(held_pairs[BINS * region:BINS * (region + 1)])
+            words.append(delay_word(region, held, epoch, region_delay(region_coefficients)))
 
         self.sets_in_epoch = 0
         self.completed_epochs += 1
diff --git a/model/check_model.py b/model/check_model.py
index 978d382..fdfc70c 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -22,7 +22,7 @@ FFT_MEAN_ERROR    = 1.0     # LSB per component, mean over the bins of one frame
 CORDIC_ERROR      = 6.0     # 2^-16 turn, for |D| of at least 4096
 CONVERGENCE_ERROR = 4.0     # LSB of Q2.14 after two epochs with a step of 1
 
-FAULTS = ("twiddle-sign", "reciprocal", "cordic-sign", "window")
+FAULTS = ("twiddle-sign", "reciprocal", "cordic-sign", "window", "region-held")
 
 # ==============================================================================
 # Fault injection
@@ -39,6 +39,8 @@ def faulty_tables(fault):
         angles = tuple(-a for a in angles)
     if fault == "window":
         model.HANN[:] = [32767 - w for w in model.HANN]
+    if fault == "region-held":
+        model.region_held = any
     return twiddle, angles
 
 # ==============================================================================
@@ -230,6 +232,55 @@ def check_convergence(rng, twiddle):
             misses.append(f"region {region}: {got} against {16384 * gain:.1f}")
     return misses
 
+def random_mask(rng):
+    kind = int(rng.integers(0, 4))
+    if kind == 0:
+        return 0
+    if kind == 1:
+        return 0xFFFFFFFF
+    if kind == 2:
+        return 0xFFFFFFFF ^ (1 << int(rng.integers(0, model.BINS)))
+    return int(rng.integers(0, 1 << 32))
+
+
+def check_held(rng):
+    """Delay-word held flags against the configuration and the pair powers"""
+    misses = []
+    seen = set()
+    for trial in range(60):
+        block = model.Bmc()
+        freeze = rng.random() < 0.15
+        masks = [random_mask(rng) for _ in range(model.REGIONS)]
+        frames = [model.sample_words(rng.integers(-2048, 2048, model.POINTS) >> int(rng.integers(0, 12)),
+                                     rng.integers(-2048, 2048, model.POINTS) >> int(rng.integers(0, 12)))
+                  for _ in range(model.BANDS)]
+        block.write(model.ADDRESS_EPOCH_LENGTH, 0)
+        block.write(model.ADDRESS_CONTROL, int(freeze))
+        for region, mask in enumerate(masks):
+            block.write(model.ADDRESS_MASK0 + region, mask)
+        probe = model.Bmc()
+        probe.run_set(frames)
+        powers = sorted(probe.accumulator[3 * p] for p in range(model.PAIRS))
+        floor = int(rng.choice([0, powers[int(rng.integers(0, model.PAIRS))]]))
+        block.write(model.ADDRESS_POWER_FLOOR, floor)
+
+        words = block.run_set(frames)
+        for region in range(model.REGIONS):
+            pairs = range(model.BINS * region, model.BINS * (region + 1))
+            powers = [block.read(model.ADDRESS_RESIDUAL_POWER + p) for p in pairs]
+            stepped = [not freeze and not masks[region] >> i & 1 and power != 0 and power >= floor
+                       for i, power in enumerate(powers)]
+            expected = not any(stepped)
+            flag = bool(words[model.PAIRS + region] >> 39 & 1)
+            seen.add(expected)
+            if flag != expected:
+                misses.append(f"trial {trial} region {region}: flag {int(flag)}, {sum(stepped)} pairs stepped")
+            if [bool(words[p] >> 39 & 1) for p in pairs] != [not s for s in stepped]:
+                misses.append(f"trial {trial} region {region}: pair held flags differ from the configuration")
+    if seen != {False, True}:
+        misses.append("the trials did not give both flag values")
+    return misses
+
 # ==============================================================================
 # Main
 # ==============================================================================
@@ -251,6 +302,7 @@ def main():
         ("cordic",      lambda: check_cordic(rng, angles)),
         ("delay fit",   lambda: check_delay(rng, angles)),
         ("convergence", lambda: check_convergence(rng, twiddle)),
+        ("held flag",   lambda: check_held(rng)),
     )
 
     failed = 0
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 60ea475..282f9b2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -280,6 +280,64 @@ def case_silent():
         assert all((word >> 39) & 1 for word in words)
         assert [word & 0xFFFFFFFF for word in words] == [word & 0xFFFFFFFF for word in before]
 
+
+def delay_flags(stream, epochs):
+    """Held flags of the delay words, one string of three per epoch"""
+    words = [stream[99 * epoch + model.PAIRS:99 * epoch + 99] for epoch in range(epochs)]
+    return ["".join(str(word >> 39 & 1) for word in epoch_words) for epoch_words in words]
+
+
+def case_held_regions():
+    rng = np.random.default_rng(808)
+
+    # A Hann-windowed tone leaks into its neighbouring bins, so bin 15 of the
+    # half-weak region is weak too, although it is masked.
+    halves = (1, 2, 0, None, None, None, None)
+    sets = [random_set(rng, BASIC_REGIONS, weak=None if half is None else lambda r, i, half=half: r == half and i >= 15)
+            for half in halves]
+
+    # floor just above the strongest weak pair, below every other pair of epochs 0 to 2
+    weak_powers = []
+    strong_powers = []
+    for frames, half in zip(sets[:3], halves):
+        probe = model.Bmc()
+        probe.run_set(frames)
+        for p in range(model.PAIRS):
+            region, i = model.pair_bins(p)
+            if region == half and i == 15:
+                continue
+            (weak_powers if region == half and i > 15 else strong_powers).append(probe.accumulator[3 * p])
+    floor = max(weak_powers) + 1
+    assert floor <= min(strong_powers)
+
+    # epoch e: region e steps one pair, e + 1 is half masked and half weak, e + 2 is masked
+    config = [(0, 0, EPOCH_LENGTH, 0), (0, 0, POWER_FLOOR, floor)]
+    for epoch in range(3):
+        written = int(epoch > 0)
+        config += [
+            (epoch, written, MASK0 + epoch,           0xFFFFFFFF ^ (1 << (7 + 9 * epoch))),
+            (epoch, written, MASK0 + (epoch + 1) % 3, 0x0000FFFF),
+            (epoch, written, MASK0 + (epoch + 2) % 3, 0xFFFFFFFF),
+        ]
+
+    # freeze set and cleared with region 1 masked
+    config += [(3, 1, MASK0 + r, 0) for r in range(3)]
+    config += [
+        (3, 1, POWER_FLOOR, 0),
+        (3, 1, CONTROL,     1),
+        (4, 1, MASK0 + 1,   0xFFFFFFFF),
+        (5, 0, CONTROL,     0),
+        (6, 1, MASK0 + 1,   0),
+    ]
+    _, stream = write_file_case("held_regions", sets, config,
+                                "epoch length 1, 7 epochs. In epoch e (0 to 2) region e is masked except pair "
+                                "32e + 7 + 9e, region e + 1 (mod 3) has bins 0-15 masked and bins 16-31 weak, "
+                                f"below the power floor of {floor}, and region e + 2 (mod 3) is masked. The floor "
+                                "is 0 from epoch 3 on. Epochs 3 and 4 are frozen, region 1 is masked in epochs 4 "
+                                "and 5, and epoch 6 has no masks. The delay words' held flags are 011, 101, 110, "
+                                "111, 111, 010 and 000 by region.")
+    assert delay_flags(stream, 7) == ["011", "101", "110", "111", "111", "010", "000"]
+
 # ==============================================================================
 # Continuous-stream cases
 # ==============================================================================
@@ -392,6 +450,7 @@ def main():
     case_full_scale()
     case_full_scale_256()
     case_silent()
+    case_held_regions()
     case_workload()
     case_phase()
 
