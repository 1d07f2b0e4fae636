#!/usr/bin/env python3
"""Builds broken copies of the crossing RTL and checks that cdc_tb fails on each."""

import argparse
import pathlib
import shutil
import subprocess
import sys

# name: (file, original text or texts, broken text or texts, what it breaks)
BREAKS = {
    "core_seen_reset": (
        "desp_cdc.sv",
        "      cmd_start <= core_live & (cmd_toggle_core[0] ^ cmd_seen[0]);\n"
        "      cmd_stop  <= core_live & (cmd_toggle_core[1] ^ cmd_seen[1]);\n"
        "      cmd_clear <= core_live & (cmd_toggle_core[2] ^ cmd_seen[2]);\n",
        "      cmd_start <= cmd_toggle_core[0] ^ cmd_seen[0];\n"
        "      cmd_stop  <= cmd_toggle_core[1] ^ cmd_seen[1];\n"
        "      cmd_clear <= cmd_toggle_core[2] ^ cmd_seen[2];\n",
        "command receiver that takes toggles straight after the core reset",
    ),
    "fabric_reset_unseen": (
        "desp_cdc.sv",
        ["    if (!core_rst_n || !core_hrst_n) begin\n      core_quiet <= 2'b00;\n",
         "  assign core_live = core_quiet[1] & core_rst_n & core_hrst_n;\n"],
        ["    if (!core_rst_n) begin\n      core_quiet <= 2'b00;\n",
         "  assign core_live = core_quiet[1] & core_rst_n;\n"],
        "core receivers that ignore the fabric reset",
    ),
    "cmd_order": (
        "desp_regs.sv",
        "    if (cmd_head[0]) begin\n      cmd_pick = 3'b001;\n    end else if (cmd_head[1]) begin\n      cmd_pick = 3'b010;\n",
        "    if (cmd_head[1]) begin\n      cmd_pick = 3'b010;\n    end else if (cmd_head[0]) begin\n      cmd_pick = 3'b001;\n",
        "stop sent ahead of start from one CMD write",
    ),
    "cmd_no_wait": (
        "desp_regs.sv",
        "  assign cmd_busy = cmd_count > 3'd2;\n",
        "  assign cmd_busy = 1'b0;\n",
        "CMD write taken while the command queue is full",
    ),
    "table_no_abandon": (
        "desp_cdc.sv",
        "          if (!hcore_rst_n || !fab_live) begin\n",
        "          if (1'b0) begin\n",
        "fabric that waits for the acknowledge through a core reset",
    ),
    "table_ack_pulse": (
        "desp_cdc.sv",
        "        ACC_HOLD: begin\n          if (!acc_hreq_core) begin\n",
        "        ACC_HOLD: begin\n          if (1'b1) begin\n",
        "core acknowledge as a one-cycle pulse",
    ),
    "table_no_orphan": (
        "desp_cdc.sv",
        "            if (acc_orphan || !core_live || !acc_hreq_core) begin\n",
        "            if (1'b0) begin\n",
        "table answer sent although the fabric reset dropped its request",
    ),
    "cfg_stale_ack": (
        "desp_cdc.sv",
        "            end else if (cfg_hack_core) begin\n              cfg_state <= CFG_WAIT_LOW;\n",
        "            end else if (1'b0) begin\n              cfg_state <= CFG_WAIT_LOW;\n",
        "configuration request raised while the last acknowledge is still high",
    ),
    "cfg_no_done": (
        "desp_cdc.sv",
        "            // Abandoned: the previous shadow stays\n            cfg_creq  <= 1'b0;\n            cfg_done  <= 1'b1;\n",
        "            // Abandoned: the previous shadow stays\n            cfg_creq  <= 1'b0;\n            cfg_done  <= 1'b0;\n",
        "abandoned configuration copy without cfg_done",
    ),
    "irq_early_launch": (
        "desp_cdc.sv",
        "  assign irq_launch = irq_pending & ~irq_creq & ~irq_hack_core;\n",
        "  assign irq_launch = irq_pending & ~irq_creq;\n",
        "event request raised while the last acknowledge is still high",
    ),
    "irq_not_sticky": (
        "desp_cdc.sv",
        "      irq_pending <= (irq_pending & ~irq_launch) | irq_events;\n",
        "      irq_pending <= irq_events;\n",
        "events that are not held until they can be sent",
    ),
    "core_down_short": (
        "desp_cdc.sv",
        "  assign h_core_down = !hcore_rst_n || core_down_count != 3'd0;\n",
        "  assign h_core_down = !hcore_rst_n;\n",
        "core-down window without the 4 cycles after the reset",
    ),
    "error_one_cycle": (
        "desp_ahb.sv",
        "      next_state = ST_ERROR1;\n      next_ready = 1'b0;\n",
        "      next_state = ST_ERROR2;\n      next_ready = 1'b1;\n",
        "one-cycle ERROR response",
    ),
    "reset_drops_transfer": (
        "desp_ahb.sv",
        "      if (start || state == ST_RESET_WAIT) begin\n",
        "      if (1'b0) begin\n",
        "transfer in the last cycles of the synchronized reset answered as if done",
    ),
    "held_address_cleared": (
        "desp_ahb.sv",
        "    end else if (!hrst_n && state != ST_RESET_WAIT) begin\n",
        "    end else if (!hrst_n) begin\n",
        "transfer held over the end of the reset that loses its address at the last reset edge",
    ),
    "ready_late_in_reset": (
        "desp_ahb.sv",
        "      end else begin\n        hreadyout <= 1'b1;\n        state     <= ST_IDLE;\n",
        "      end else begin\n        hreadyout <= !h_req;\n        state     <= ST_IDLE;\n",
        "hreadyout that rises one edge late in a fabric reset that cuts a core access",
    ),
    "rw1c_clear_wins": (
        "desp_regs.sv",
        "        irq_status <= (irq_status & ~reg_wdata[3:0]) | h_irq_set;\n",
        "        irq_status <= irq_status & ~reg_wdata[3:0];\n",
        "IRQ_STATUS clear that drops a set in the same cycle",
    ),
}

SOURCES = ["desp_regs.sv", "desp_ahb.sv", "desp_cdc.sv", "sync_bit.sv", "sync_reset.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--rtl", help="folder of the sources to break, rtl/ under the root by default")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    rtl = pathlib.Path(args.rtl) if args.rtl else root / "rtl"
    names = args.names or list(BREAKS)
    survivors = []
    for name in names:
        file_name, original, broken, what = BREAKS[name]
        folder = pathlib.Path(args.build) / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        for source in SOURCES:
            shutil.copy(rtl / source, folder / "rtl" / source)
        text = (folder / "rtl" / file_name).read_text()
        originals = original if isinstance(original, list) else [original]
        brokens = broken if isinstance(broken, list) else [broken]
        for before, after in zip(originals, brokens):
            if text.count(before) != 1:
                print(f"{name}: the text to break is not in {file_name} exactly once")
                return 2
            text = text.replace(before, after)
        (folder / "rtl" / file_name).write_text(text)

        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "cdc_tb",
             "-Mdir", str(folder / "obj"), str(root / "tests/unit/cdc/cdc_tb.sv")]
            + [str(folder / "rtl" / source) for source in SOURCES],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"{name}: does not build")
            print(build.stderr[-2000:])
            return 2
        run = subprocess.run(
            [str(folder / "obj" / "Vcdc_tb"), f"+verilator+seed+{args.seed}"],
            capture_output=True, text=True, timeout=600)
        (folder / "run.log").write_text(run.stdout + run.stderr)
        first = next((line for line in run.stdout.splitlines() if line.startswith("ERROR at")), "")
        if run.returncode != 0 and first:
            print(f"{name}: caught ({what})\n    {first}")
        else:
            print(f"{name}: NOT caught ({what})")
            survivors.append(name)

    print(f"{len(names) - len(survivors)} passed, {len(survivors)} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
