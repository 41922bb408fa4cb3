# RELEASE 1.1 VARIANTS
# Each changes the overrun term of the patched queue state, which make eco1-sources writes, and the bench must fail.
[[fault]]
patch = "eco/variants/overrun_refill.patch"
fails = "bench"

[[fault]]
patch = "eco/variants/overrun_stuck.patch"
fails = "bench"

[[fault]]
patch = "eco/variants/overrun_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/variants/overrun_clear_any.patch"
fails = "bench"
