# Review findings planted as faults on the patched copy
# Each fault patches rtl/, model/ or sim/models/ of the project as in signoff/tx_ifft.faults.toml.
# The ECO's bench, model and unit tests run on build/eco/source, so every build makes that copy
# again from the planted files, and the own tests name the copy's files.

# R1 bank rule
[[fault]]
name = "old_bank_rule"
patch = "tests/faults/old_bank_rule.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
name = "model_old_bank_rule"
patch = "tests/faults/model_old_bank_rule.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL test_banks.test_pairs_fall_in_different_banks"

# R2 twiddle words of 1,024-point passes 0 and 1
[[fault]]
name = "full_rate_1024_passes"
patch = "tests/faults/full_rate_1024_passes.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
name = "model_full_rate_1024_passes"
patch = "tests/faults/model_full_rate_1024_passes.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL bank check"

# R3 macro models
# The copy holds no sim/models, so the planted models reach the ECO's bench directly.
[[fault]]
name = "macro_model_or_write"
patch = "tests/faults/macro_model_or_write.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
name = "macro_model_or_write_unit"
patch = "tests/faults/macro_model_or_write.patch"
build = "make eco-source"
command = "make eco-bench-unit"
says = "zero over one"

# R4 descriptor position
[[fault]]
name = "parts_by_arrival_order"
patch = "tests/faults/parts_by_arrival_order.patch"
build = "make eco-source"
fails = "bench:run/test=errors,seed=1"

# R5 configuration handshake
# eco/rtl.patch meets this fault in reg_port.sv and applies only with an offset of 12 lines,
# which eco-source refuses. The build therefore takes the fault out of rtl/ again, makes the
# copy and plants the same patch in it, on top of the ECO's change.
[[fault]]
name = "config_sent_on_write"
patch = "tests/faults/config_sent_on_write.patch"
build = "patch -R -p1 < tests/faults/config_sent_on_write.patch && make eco-source && patch -p1 -d build/eco/source < tests/faults/config_sent_on_write.patch"
fails = "bench:run/test=resets,seed=1"

[[fault]]
name = "ready_before_snapshot"
patch = "tests/faults/ready_before_snapshot.patch"
build = "make eco-source"
fails = "bench:run/test=resets,seed=1"

# R6 commit while running
[[fault]]
name = "commit_while_running"
patch = "tests/faults/commit_while_running.patch"
build = "make eco-source"
fails = "bench:run/test=twiddle,seed=1"

# R7 read to write at three lanes
[[fault]]
name = "two_wire_stages"
patch = "tests/faults/two_wire_stages.patch"
build = "make eco-source"
command = "make eco-check-throughput"
says = "bank read to bank write takes 11 cycles"

# R8 CRS band edges
[[fault]]
name = "crs_over_all_bins"
patch = "tests/faults/crs_over_all_bins.patch"
build = "make eco-source"
fails = "bench:run/test=crs,seed=1"

[[fault]]
name = "model_crs_over_all_bins"
patch = "tests/faults/model_crs_over_all_bins.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL test_crs.test_bin_603_beyond_the_band_is_kept"

# C1 CRS at 30 kHz
[[fault]]
name = "crs_30khz_at_15khz_bins"
patch = "tests/faults/crs_30khz_at_15khz_bins.patch"
build = "make eco-source"
fails = "bench:run/test=crs,seed=1"

[[fault]]
name = "model_crs_30khz_at_15khz_bins"
patch = "tests/faults/model_crs_30khz_at_15khz_bins.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL test_crs.test_example_30_khz_mbsfn_two_ports"

# C2 one burst per stream and window
[[fault]]
name = "skipped_groups_not_closed"
patch = "tests/faults/skipped_groups_not_closed.patch"
build = "make eco-source"
fails = "bench:run/test=errors,seed=1"

[[fault]]
name = "model_skipped_groups_not_closed"
patch = "tests/faults/model_skipped_groups_not_closed.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL test_block.test_groups_3_and_4_lost"

# C3 disabled streams
[[fault]]
name = "disabled_stream_errors"
patch = "tests/faults/disabled_stream_errors.patch"
build = "make eco-source"
fails = "bench:run/test=errors,seed=1"

[[fault]]
name = "model_disabled_stream_errors"
patch = "tests/faults/model_disabled_stream_errors.patch"
build = "make eco-source"
command = "python3 build/eco/source/model/run_model.py selftest"
says = "FAIL test_block.test_disabled_stream_consumed_silently"

# C5 disable inside a group
[[fault]]
name = "disable_waits_for_group_end"
patch = "tests/faults/disable_waits_for_group_end.patch"
build = "make eco-source"
fails = "bench:run/test=disable,seed=1"
