# RELEASE 1.2 VARIANTS
# Each takes back one part of the change in the patched sources that make eco2-sources writes, and the bench must
# fail.
[[fault]]
patch = "eco/eco2/variants/status_busy_direct.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/variants/status_unmasked.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/variants/response_gate_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/variants/result_gate_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/variants/copy_apb_reset.patch"
fails = "bench"
