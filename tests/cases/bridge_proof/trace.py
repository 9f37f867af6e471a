#!/usr/bin/env python3
import sys

STATES = ["IDLE", "LAUNCH", "SERVE", "HOLD"]
TRACK = ["-", "active", "ended", "cut"]


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                if values:
                    steps.append(dict(values))
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = int(words[0][1:].replace("x", "0"), 2)
            elif words[0][0] in "01x" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = int(words[0][0].replace("x", "0"))
    steps.append(dict(values))
    # The solver writes every step twice, at the step and half a step later.
    return steps[::2]


def value(step, name):
    """A port of the bridge, under the name that survived optimization."""
    if name in step:
        return step[name]
    return step.get("u_bridge." + name, 0)


def main():
    steps = read_vcd(sys.argv[1])
    flush = "u_bridge.flush" in steps[0]
    level = "u_bridge.core_held" in steps[0]
    answers = "u_bridge.ask" in steps[0]
    port = "reset_port" in steps[0]
    changes = "u_bridge.one_change" in steps[0]
    observer = "seen.u_observer.owed" in steps[0]
    rows = []
    for index in range(1, len(steps)):
        now = steps[index]
        before = steps[index - 1]
        fab = now["clk_fab"] and not before["clk_fab"]
        core = now["clk_core"] and not before["clk_core"]
        if not (fab or core):
            continue
        row = [str(index), ("F" if fab else "-") + ("C" if core else "-")]

        # fabric side: what the edge sampled, then what it left
        if fab:
            accept = before["hsel"] and before["htrans"] >= 2 and before["hready"]
            transfer = ""
            if accept:
                transfer = ("W" if before["hwrite"] else "R") + f"{before['haddr']:03x}"
                if before["track"] == 0 and now["track"] == 1:
                    transfer += "*"
            row += ["rst" if not before["rst_fab_n"] else "", transfer,
                    "raise" if before["raise"] else ""]
        else:
            row += ["", "", ""]
        response = ""
        if now["hreadyout"] and (now["track"] == 1 or before["hreadyout"] == 0):
            response = ("ERR" if now["hresp"] else "OK ") + f" {now['hrdata']:08x}"
        elif not now["hreadyout"]:
            response = "wait"
        row.append(response)
        handshake = (f"{now['u_bridge.flush']}/{now['u_bridge.flushed_seen']}" if flush
                     else f"{now['u_bridge.holdoff']}")
        row += [handshake, str(now["u_bridge.request"]), f"{now['u_bridge.held_addr'] * 4:03x}",
                f"{now['u_bridge.ack_seen']}{now['u_bridge.busy_seen']}{now['fab_core_in_reset']}"]

        # core side
        if core:
            done = f"{value(before, 'core_rdata'):08x}" if value(before, "core_done") else ""
            row += ["rst" if before["rst"] else "", done]
        else:
            row += ["", ""]
        if port:
            row.insert(-2, str(now["reset_port"]))
        row.insert(-2, str(now["core_in_reset"]))
        if level:
            row.insert(-2, str(now["u_bridge.core_held"]))
        request = ""
        if value(now, "core_req"):
            request = ("W" if value(now, "core_write") else "R") + f"{value(now, 'core_addr'):03x}"
        row += [STATES[now["u_bridge.state"]], request, str(now["u_bridge.acknowledge"]),
                (f"{now['u_bridge.flush_seen']}/{now['u_bridge.flushed']}" if flush else ""),
                str(now["u_bridge.request_seen"]), TRACK[now["track"]]]
        if answers:
            row += [f"{now['u_bridge.ask']}/{now['u_bridge.answer_seen']}", str(now["u_bridge.answer"])]
        if changes:
            row.append(f"{now['u_bridge.one_change']}{now['u_bridge.reset_shown']}")
        if observer:
            fresh = f"{now.get('seen.u_observer.first_fresh', 0)}{now.get('seen.u_observer.copy_fresh', 0)}"
            row += [str(now["seen.u_observer.owed"]), fresh, str(now["seen.u_observer.fab_edges"])]
        rows.append(row)

    header = ["step", "edge", "reset", "accept", "raise", "hresp hrdata",
              "flush/seen" if flush else "holdoff", "request", "held", "ack busy cir"]
    if port:
        header.append("port")
    header.append("cir")
    if level:
        header.append("level")
    header += ["core rst", "done rdata", "state", "core_req", "ack", "flush_seen/flushed", "req_seen", "tracked"]
    if answers:
        header += ["ask/seen", "answer"]
    if changes:
        header.append("one shown")
    if observer:
        header += ["owed", "fresh", "edges"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
