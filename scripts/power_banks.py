#!/usr/bin/env python3
"""Clock power of each register bank and the saving that a clock gate is expected to give."""
import argparse
import collections
import csv
import re
import sys

C = "u_core."
R = C + "u_canceller.u_replica."

# Banks by netlist register name, one load enable each
BANKS = [
 ('rx.capture',[r'u_rx\.sample_(i|q|valid)']),
 ('rx.fifo_write_pointer',[r'u_rx\.u_fifo\.write_bin',r'u_rx\.u_fifo\.g_sync\[\d\]\.u_sync\.d']),
 ('rx.fifo_words',[r'u_rx\.u_fifo\.words']),
 ('rx.adc_reset_sync',[r'u_rx\.u_adc_reset\.']),
 ('rx.fifo_sync',[r'u_rx\.u_fifo\.g_sync\[\d\]\.u_sync\.stage']),
 ('rx.read_pointer',[r'u_rx\.u_fifo\.read_bin']),
 ('rx.slot',[r'u_rx\.slot_running',r'u_rx\.u_slot\.phase']),
 ('rx.stop_flags',[r'u_rx\.(overflow|underflow)']),
 ('rx.adc_reset_sequence',[r'u_rx\.adc_reset_busy',r'u_rx\.u_slot\.settle']),
 ('rx.output',[r'u_rx\.rx_(i|q)\b']),
 ('epoch.length',[r'u_rx\.u_epoch\.length']),
 ('epoch.count',[r'u_rx\.u_epoch\.count']),
 ('epoch.restarted',[r'u_rx\.u_epoch\.restarted']),
 ('epoch.marks',[r'u_rx\.rx_(valid|epoch|mid|incomplete)']),
 ('epoch.totals',[r'u_rx\.epoch_(count|cycles)']),
 ('epoch.cycles',[r'u_rx\.u_epoch\.cycles']),
 ('gain.accumulators',[r'u_rx\.u_gain\.(clip_count|mag_total)']),
 ('gain.latched',[r'u_rx\.gain_(clip|mag)']),
 ('core.epoch_incomplete',[r'u_core\.epoch_incomplete']),
 ('reset.sync',[r'u_core\.u_reset\.']),
 ('canc.sample_flags',[r'u_canceller\.smp_(valid|epoch|mid|incomplete)']),
 ('canc.sample_data',[r'u_canceller\.smp_(raw|clean)_']),
 ('canc.slot_stage',[r'u_canceller\.(slot_stage|first_pair)']),
 ('canc.deltas',[r'u_canceller\.(delta_|exact_)',r'u_update\.zero']),
 ('canc.clear_pending',[r'u_canceller\.clear_pending']),
 ('canc.signs',[r'u_canceller\.(sign_next|sign_update|started)']),
 ('canc.window',[r'u_canceller\.window']),
 ('canc.reference',[r'u_canceller\.reference']),
 ('canc.head',[r'u_update\.(swap|negate_)',r'u_canceller\.tail_reference']),
 ('canc.weights',[r'u_canceller\.weight_',r'u_update\.weight_',r'u_product\.weight_']),
 ('canc.ring_phase',[r'u_canceller\.ring_phase']),
 ('canc.pair',[r'u_canceller\.pair_']),
 ('canc.accumulator',[r'u_canceller\.(low_|high_)']),
 ('canc.sum_ready',[r'u_canceller\.sum_ready']),
 ('canc.estimate',[r'u_canceller\.estimate_(i|q)']),
 ('canc.estimate_used',[r'u_canceller\.estimate_used']),
 ('rep.written',[r'u_replica\.written']),
 ('rep.request',[r'u_replica\.request_(index|fresh)']),
 ('rep.tracking',[r'u_replica\.request_valid',r'u_replica\.track_']),
 ('rep.write_station',[r'g_side\[\d\]\.write_index',r'u_bank\.write_(word|lane|data)']),
 ('rep.read_station',[r'g_side\[\d\]\.read_index',r'u_bank\.read_word']),
 ('rep.side_pipeline',[r'g_side\[\d\]\.(write_valid|read_valid|pick_|return_)']),
 ('rep.bank_ports',[r'u_bank\.port_']),
 ('rep.bank_data',[r'g_side\[\d\]\.bank_data']),
 ('rep.output',[r'u_canceller\.ref_(valid|sample)']),
 ('station',[r'u_station\.']),
 ('coll.state',[r'u_collector\.state']),
 ('coll.bank_state',[r'u_collector\.(write_bank|overrun|incomplete|newest_bank|bank_valid)']),
 ('coll.flags',[r'u_collector\.(result_ready|claim_overrun)']),
 ('coll.write_port',[r'u_collector\.(write_valid_q|write_address_q)',r'u_bank0\.write_data']),
 ('coll.claim',[r'u_collector\.(claimed|claim_bank)']),
 ('coll.read_port',[r'u_collector\.(read_|rd_ack)']),
 ('coll.bank_data',[r'u_collector\.bank_data']),
 ('coll.code_seen',[r'u_collector\.(master_seen|own_seen|code_valid)']),
 ('coll.code_master',[r'u_collector\.code_master']),
 ('coll.code_own',[r'u_collector\.code_own']),
 ('steer.input',[r'u_steering\.(prm_seen|master_|own_|enable_in|incomplete_in)']),
 ('steer.product',[r'u_steering\.(k\d_|faint|start_phase|start_angle|product_valid)']),
 ('steer.held',[r'u_steering\.held']),
 ('cordic.iteration',[r'u_cordic\.',r'u_steering\.theta_e',r'u_steering\.filter_step']),
 ('cordic.done',[r'u_steering\.cordic_done']),
 ('steer.filter_flags',[r'u_steering\.(filter_second|freq_valid)']),
 ('steer.phase',[r'u_steering\.phase']),
 ('steer.integ',[r'u_steering\.integ']),
 ('steer.carr_freq',[r'u_steering\.carr_freq']),
 ('steer.lock',[r'u_steering\.(lock_count|lock\$)']),
 ('steer.lock_change',[r'u_steering\.lock_change']),
 ('steer.code_diff',[r'u_steering\.code_diff']),
 ('steer.code_step',[r'u_steering\.code_step']),
 ('steer.code_freq',[r'u_steering\.code_freq']),
 ('tx.phase',[r'u_tx\.tx_phase']),
 ('tx.words',[r'u_tx\.(carrier_word|code_word|fcw_loaded)']),
 ('tx.sample_enable',[r'u_tx\.sample_enable']),
 ('tx.nco',[r'u_tx\.(carrier_phase|code_fraction|half_chip)']),
 ('tx.spread',[r'u_tx\.(code_period_start|table_mark|spread_)']),
 ('tx.gold',[r'u_tx\.u_gold_code\.',r'u_tx\.chip_index']),
 ('tx.period_count',[r'u_tx\.period_count']),
 ('tx.output',[r'u_tx\.tx_(i|q|mark)']),
 ('tx.replica_write',[r'u_tx\.rep_wr_(index|data)']),
 ('tx.replica_valid',[r'u_tx\.rep_wr_valid']),
 ('port.dac_register',[r'u_port_regs\.dac_(data|register)']),
 ('port.slow',[r'u_port_regs\.(fe_gain|pps|lock|irq|divider)']),
 ('port.dac_mark',[r'u_port_regs\.dac_mark']),
 ('spi.ack_sync',[r'u_spi\.u_ack_sync']),
 ('spi.frame_busy',[r'u_spi\.frame_busy']),
 ('spi.edge_count',[r'u_spi\.edge_count']),
 ('spi.read_frame',[r'u_spi\.read_frame']),
 ('spi.address',[r'u_spi\.req_addr']),
 ('spi.data',[r'u_spi\.req_wdata']),
 ('spi.miso',[r'u_spi\.spi_miso']),
 ('spi.req_toggle',[r'u_spi\.req_toggle']),
 ('spi.ack_expect',[r'u_spi\.ack_expect']),
 ('spi.read_late',[r'u_spi\.read_late']),
 ('regs.syncs',[r'u_regs\.u_(frame|req|late)_sync']),
 ('regs.frame_blocked',[r'u_regs\.frame_blocked']),
 ('regs.req_seen',[r'u_regs\.req_seen']),
 ('regs.request_hold',[r'u_regs\.(hold_|cfg_addr|cfg_wdata|result_rd_addr)']),
 ('regs.pulses',[r'u_regs\.(confirm|cfg_valid|result_rd_req|canc_clear|adc_reset_start|late_seen)']),
 ('regs.result_wait',[r'u_regs\.result_wait']),
 ('regs.ctrl',[r'u_regs\.(run|tx_enable|canc_enable|steer_enable)\$']),
 ('regs.irq_mask',[r'u_regs\.irq_mask']),
 ('regs.epoch_len',[r'u_regs\.epoch_len']),
 ('regs.fe_gain',[r'u_regs\.fe_gain']),
 ('regs.canc_delay',[r'u_regs\.canc_delay']),
 ('regs.canc_step',[r'u_regs\.canc_step']),
 ('regs.steer_select',[r'u_regs\.(master_|own_)']),
 ('regs.steer_gain',[r'u_regs\.steer_k']),
 ('regs.steer_min_mag',[r'u_regs\.steer_min_mag']),
 ('regs.lock_config',[r'u_regs\.lock_']),
 ('regs.tx_carr_fcw',[r'u_regs\.tx_carr_fcw']),
 ('regs.tx_code_fcw',[r'u_regs\.tx_code_fcw']),
 ('regs.tx_prn',[r'u_regs\.tx_prn']),
 ('regs.tx_amplitude',[r'u_regs\.tx_amplitude']),
 ('regs.pps_width',[r'u_regs\.pps_width']),
 ('regs.scratch',[r'u_regs\.scratch']),
 ('regs.status_sticky',[r'u_regs\.status_sticky']),
 ('regs.cycle_count',[r'u_regs\.cycle_count']),
 ('regs.rx_stamp',[r'u_regs\.rx_stamp']),
 ('regs.tx_stamp',[r'u_regs\.tx_stamp']),
 ('regs.lat_rx',[r'u_regs\.lat_rx']),
 ('regs.lat_steer',[r'u_regs\.lat_steer']),
 ('regs.lat_tx',[r'u_regs\.lat_tx']),
 ('regs.read_data',[r'u_regs\.(rd_data|ack_toggle)']),
]

# New enables that the gating adds to banks that load every cycle
NEW_ENABLE = {"steer.input", "steer.product", "coll.bank_data", "coll.write_port", "tx.words", "rep.bank_data"}


def bank_of(name):
    hits = [bank for bank, patterns in BANKS if any(re.search(pattern, name) for pattern in patterns)]
    if len(hits) != 1:
        sys.exit(f"power_banks: register {name} matches {len(hits)} banks")
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--sinks", required=True, help="clock pin shares from power_split.py --sinks")
    parser.add_argument("--duty", required=True, help="the table of tests/power/run_bank_duty.sh")
    parser.add_argument("--gate-uw", type=float, default=6.0, help="power of one open clock gate")
    args = parser.parse_args()

    # Read the duty table
    duty = {}
    for line in open(args.duty):
        fields = line.split()
        if len(fields) < 7 or fields[0] in ("name", "BANK_TOTAL"):
            continue
        bank, bits, clock, enabled, total, share = fields[:6]
        changed = fields[6] if len(fields) > 7 else "-"
        duty[bank] = (clock, float(share), changed, int(total))
    # The FIFO's eight words share one duty
    if "rx.fifo_word0" in duty:
        duty["rx.fifo_words"] = duty["rx.fifo_word0"]
    if not duty:
        sys.exit(f"power_banks: {args.duty} holds no bank")

    tree = {}
    for line in open(args.sinks):
        sink, watts = line.split("\t")
        tree[sink.split("/")[0]] = float(watts)

    # Sum each bank's register and tree power
    registers = collections.Counter()
    flops = collections.Counter()
    clock = collections.Counter()
    idle = []
    with open(args.power) as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t") if re.match(r"sg13g2_s?dfr", row["cell"])]
    for row in rows:
        name = row["instance"]
        if not name.startswith(C):
            continue
        bank = bank_of(name)
        registers[bank] += float(row["total_w"])
        flops[bank] += 1
        clock[bank] += tree.get(name, 0.0)
    if sum(flops.values()) == 0:
        sys.exit("power_banks: no register found")

    # A register's clock pin power, from the registers of banks that never changed
    quiet = sorted(float(row["total_w"]) for row in rows
                   if row["instance"].startswith(C) and duty.get(bank_of(row["instance"]), ("", 1, "-", 0))[2] == "0")
    pin = quiet[len(quiet) // 2] if quiet else 0.0
    print(f"power_banks: {sum(flops.values())} registers in {len(flops)} banks, clock pin power {pin * 1e6:.2f} uW "
          f"from {len(quiet)} registers that never changed")
    print(f"{'bank':<24}{'bits':>5}{'clock':>9}{'duty':>8}{'regs mW':>9}{'tree mW':>9}{'saving mW':>11}")
    total = 0.0
    for bank, _ in BANKS:
        if bank not in flops:
            continue
        domain, share, changed, cycles = duty.get(bank, ("?", 1.0, "-", 0))
        if bank in NEW_ENABLE and changed not in ("-", "") and cycles:
            share = int(changed) / cycles
        pins = min(registers[bank], pin * flops[bank])
        saving = (1 - share) * (pins + clock[bank]) - args.gate_uw * 1e-6
        total += max(saving, 0.0)
        print(f"{bank:<24}{flops[bank]:>5}{domain:>9}{share:>8.4f}{registers[bank] * 1e3:>9.3f}{clock[bank] * 1e3:>9.3f}"
              f"{saving * 1e3:>11.3f}")
    print(f"power_banks: the sum of positive savings is {total * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
