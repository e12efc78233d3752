#!/usr/bin/env python3
# ECO report from the release and ECO layouts
import argparse
import re
import sys


# Read the components and each net's text from a DEF
def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if section == "COMPONENTS":
                    match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
                    placed = re.search(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    where = placed.groups() if placed else None
                    components[match.group(1)] = (match.group(2), where)
                elif section == "NETS":
                    name = text.split()[1]
                    routed = text.find("+ ROUTED")
                    nets[name] = (text[:routed] if routed >= 0 else text, text[routed:] if routed >= 0 else "")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--changes", required=True, help="changed-register report")
    parser.add_argument("--edits", required=True, help="edit log of the layout script")
    parser.add_argument("--log", required=True, help="log of the layout script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"eco report: reading {args.release}")
    old_cells, old_nets = read_def(args.release)
    print(f"eco report: reading {args.eco}")
    new_cells, new_nets = read_def(args.eco)

    def is_fill(master):
        return master.startswith("sg13g2_fill_")

    added = sorted(name for name, (master, _) in new_cells.items() if name not in old_cells and not is_fill(master))
    removed = sorted(name for name, (master, _) in old_cells.items() if name not in new_cells and not is_fill(master))
    resized = sorted(name for name, (master, _) in new_cells.items()
                     if name in old_cells and old_cells[name][0] != master and not is_fill(master) and not is_fill(old_cells[name][0]))
    moved = sorted(name for name, (master, where) in new_cells.items()
                   if name in old_cells and not is_fill(master) and old_cells[name][1] != where)
    fill_changed = sum(1 for name, (master, where) in new_cells.items()
                       if is_fill(master) and old_cells.get(name) != (master, where))
    rerouted = sorted(name for name in new_nets if name in old_nets and new_nets[name][1] != old_nets[name][1])
    reconnected = sorted(name for name in new_nets if name in old_nets and new_nets[name][0] != old_nets[name][0])
    new_nets_list = sorted(name for name in new_nets if name not in old_nets)
    gone_nets = sorted(name for name in old_nets if name not in new_nets)
    unrouted = sorted(name for name in new_nets if not new_nets[name][1] and old_nets.get(name, ("", "x"))[1])

    # Slack lines that the layout script printed
    scenes = [line.rstrip() for line in open(args.log) if re.match(r"^eco\w* (func|shift)_(slow|fast)", line)]

    with open(args.out, "w") as out:
        out.write("Partition ECO report\n\n")
        out.write(f"release layout: {args.release}\nECO layout: {args.eco}\n\n")
        out.write("Summary (fill cells aside)\n")
        out.write(f"  cells added: {len(added)}\n  cells removed: {len(removed)}\n  cells resized: {len(resized)}\n")
        out.write(f"  release cells moved: {len(moved)}\n  fill cells placed anew or changed: {fill_changed}\n")
        out.write(f"  nets rerouted (release nets whose wires changed): {len(rerouted)}\n")
        out.write(f"  release nets with other pins: {len(reconnected)}\n  nets added: {len(new_nets_list)}\n")
        out.write(f"  nets removed: {len(gone_nets)}\n  nets left without wires that had them: {len(unrouted)}\n\n")
        out.write("Layout tool's timing after each step (setup and hold worst slack, ns)\n")
        for line in scenes:
            out.write(f"  {line}\n")
        out.write("\n")
        out.write(open(args.changes).read())
        for title, names, show in (("cells added", added, lambda n: f"{n} {new_cells[n][0]}"),
                                   ("cells removed", removed, lambda n: f"{n} {old_cells[n][0]}"),
                                   ("cells resized", resized, lambda n: f"{n} {old_cells[n][0]} -> {new_cells[n][0]}"),
                                   ("release cells moved", moved, lambda n: n),
                                   ("nets rerouted", rerouted, lambda n: n),
                                   ("nets added", new_nets_list, lambda n: n),
                                   ("nets removed", gone_nets, lambda n: n),
                                   ("nets left without wires", unrouted, lambda n: n)):
            out.write(f"\n{title} ({len(names)})\n")
            for name in names:
                out.write(f"  {show(name)}\n")
        out.write("\nEdits of the layout script\n")
        out.write(open(args.edits).read())
    print(f"eco report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} release cells moved, {len(rerouted)} nets rerouted, {len(unrouted)} left unrouted")
    if moved or unrouted:
        print("eco report: release cells moved or nets left unrouted")
        sys.exit(1)


if __name__ == "__main__":
    main()
