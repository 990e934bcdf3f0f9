`verilator_config
// The shared package holds constants and helpers for every unit.
lint_off -rule UNUSEDPARAM -file "*pg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*pg_pkg.sv"
// The lane's head is fixed by LANE, and a repaired ROTATION acts as any other.
lint_off -rule UNUSEDSIGNAL -file "*pg_lane.sv" -match "*'tok'*"
// A candidate read from the history has its zero bits replaced by zeros.
lint_off -rule UNUSEDSIGNAL -file "*pg_lane_back.sv" -match "*'read'[2:0]*"
// The history slots keep no zero bits of the read data.
lint_off -rule UNUSEDSIGNAL -file "*pg_lane_history.sv" -match "*'hist_rdata'[110:108,74:72,38:36,2:0]*"
// The back stage needs only whether a record is due, not whether a rotation is open.
lint_off -rule PINCONNECTEMPTY -file "*pg_lane.sv" -match "*rotation_open*"
// The skip mark acts as the back stage takes the visit, not after.
lint_off -rule UNUSEDSIGNAL -file "*pg_lane_back.sv" -match "*'visit'[44]*"
