# Seeded faults in reg_port and core_sync, each of which the unit test must catch
# Run from anywhere: python3 tb/unit/reg_port_faults.py [fault numbers]
import os
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
faults = [
  ('core_sync', "core_resetting <= reset_count != 7'd127;", "core_resetting <= 1'b0;", 'no reset stretch'),
  ('reg_port', "if (status_is_fresh) begin", "if (1'b0) begin", 'fresh status ignored'),
  ('reg_port', "descriptor_count_changed = counters_known && ", "descriptor_count_changed = ", 'no baseline after register reset'),
  ('reg_port', "assign settled = &settle_count;", "assign settled = 1'b1;", 'no settle wait'),
  ('core_sync', "twiddle_write <= commit_pending && idle;", "twiddle_write <= commit_pending;", 'write ignores idle'),
  ('reg_port', "          end else if (core_in_reset) begin\n            state <= RELEASE;\n            commit_request <= 1'b0;", "          end else if (1'b0) begin\n            state <= RELEASE;\n            commit_request <= 1'b0;", 'commit waits on core reset'),
  ('core_sync', "assign commit_start = commit_request_sync && !commit_seen && !core_resetting;", "assign commit_start = commit_request_sync && !commit_seen;", 'commit taken during stretch'),
  ('reg_port', "assign reg_ack = acknowledge && reg_rst_n;", "assign reg_ack = acknowledge;", 'ack not masked in reset'),
  ('core_sync', "      status_fresh <= fresh;", "      status_fresh <= 1'b0;", 'fresh never sent'),
  ('core_sync', "  assign status_load = !core_resetting && ", "  assign status_load = ", 'status sent during stretch'),
  ('reg_port', "      errors <= (errors & ~reg_wdata[3:0]) | error_set;", "      errors <= errors & ~reg_wdata[3:0];", 'clear beats set'),
  ('core_sync', "    if (rst_n && commit_pending) begin", "    if (!rst_n) begin\n      commit_accepted <= 1'b0;\n    end else if (commit_pending) begin", 'answer reset with the core'),
  ('core_sync', "if (descriptor_error && !(&descriptor_errors)) begin", "if (descriptor_error) begin", 'descriptor count wraps'),
  ('core_sync', "if (length_error && !(&length_errors)) begin", "if (length_error) begin", 'length count wraps'),
  ('reg_port', "error_set[ERROR_LENGTH] = status_captured && length_count_changed;", "error_set[ERROR_LENGTH] = status_captured && (length_count_changed || &status.length_errors);", 'bit set again at the limit'),
  ('reg_port', "ADDRESS_STATUS: read_value[3:0] = {commit_ready, |errors, ", "ADDRESS_STATUS: read_value[3:0] = {commit_ready, 1'b0, ", 'no STATUS.ERROR'),
  ('reg_port', "ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};", "ADDRESS_INFO: read_value[7:0] = {4'd0, 4'(LANES)};", 'REVISION 0'),
  ('reg_port', "localparam logic [3:0] REVISION = 4'd2;", "localparam logic [3:0] REVISION = 4'd1;", 'REVISION 1'),
  ('reg_port', "ADDRESS_STATUS: read_value[3:0] = {commit_ready, ", "ADDRESS_STATUS: read_value[3:0] = {1'b0, ", 'no STATUS.COMMIT_READY'),
  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = status.idle && core_ready;", 'COMMIT_READY ignores ENGINE_ENABLE'),
  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = core_ready && !engine_enable;", 'COMMIT_READY ignores IDLE'),
  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = status.idle && status.ready && !engine_enable;", 'COMMIT_READY ignores the core reset'),
  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = (status.idle && core_ready || !counters_known) && !engine_enable;", 'COMMIT_READY before the first status'),
]
selected = sys.argv[1:]
missed = 0
for n, (unit, old, new, name) in enumerate(faults):
    if selected and str(n) not in selected:
        continue
    d = f'{root}/build/regs/faults/{n}'
    os.makedirs(d, exist_ok=True)
    src = open(f'{root}/rtl/{unit}.sv').read()
    assert src.count(old) == 1, name
    open(f'{d}/{unit}.sv', 'w').write(src.replace(old, new))
    files = [l.strip() for l in open(f'{root}/tb/unit/reg_port.f') if l.strip() and not l.startswith('#')]
    files = [f'{d}/{unit}.sv' if f == f'rtl/{unit}.sv' else f'{root}/{f}' for f in files]
    r = subprocess.run(['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                        '--timescale', '1ps/1ps', '--top-module', 'reg_port_tb', '-Mdir', f'{d}/obj'] + files,
                       capture_output=True, text=True)
    if r.returncode:
        print(n, name, '| build failed')
        missed += 1
        continue
    verdicts = []
    for seed in (1, 2, 3):
        out = subprocess.run([f'{d}/obj/Vreg_port_tb', f'+seed={seed}'], capture_output=True, text=True).stdout
        misses = [l for l in out.splitlines() if l.startswith('MISS') or 'watchdog' in l]
        verdicts.append('pass' if 'BENCH PASS' in out else f'fail({len(misses)}: {misses[0][:90] if misses else ""})')
    if 'pass' in verdicts:
        missed += 1
    print(n, name, '|', ' ; '.join(verdicts), flush=True)

print('all faults caught' if missed == 0 else f'{missed} faults not caught on every seed')
sys.exit(1 if missed else 0)
