#!/usr/bin/env python3
# Tinian-PTW metal change on DEF text

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section_bounds(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END " + name), None)
    if start is None or end is None:
        sys.exit(f"change_def: no {name} section")
    return start, end


def net_entries(lines):
    # Map each net of the NETS section to its lines, in file order
    start, end = section_bounds(lines, "NETS")
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
        if name is None:
            sys.exit(f"change_def: NETS line outside a net: {line}")
        entries[name].append(line)
    return entries


def connections(entry):
    # Connections stand on the first line, ahead of the first '+'
    head = entry[0].split("+")[0]
    return sorted(CONNECTION.findall(head))


def wiring(entry):
    # Wiring statements, with ROUTED and NEW dropped, so that segment order does not count
    text = " ".join(entry)
    plus = text.find("+ ROUTED")
    if plus < 0:
        return []
    statements = re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + text[plus:].rstrip(" ;"))
    return sorted(" ".join(statement.split()) for statement in statements if statement.strip())


def vias_used(entry):
    return set(re.findall(r"\)\s+([A-Za-z]\S*)(?=\s|$)", " ".join(entry))) - {"RECT", "NEW"}


def defined_vias(lines):
    try:
        start, end = section_bounds(lines, "VIAS")
    except SystemExit:
        return set()
    return {ENTRY.match(line).group(1) for line in lines[start + 1:end] if ENTRY.match(line)}


def read_nets(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def splice(patched_path, routed_path, nets_path, output_path):
    # Put the changed nets' new wiring into the patched DEF, whose other wiring is the release's
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    nets = read_nets(nets_path)
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    known_vias = defined_vias(patched)
    start, end = section_bounds(patched, "NETS")

    replaced = {}
    for net in nets:
        escaped = def_name(net)
        if escaped not in patched_entries or escaped not in routed_entries:
            sys.exit(f"change_def: net {net} is missing from the patched or the routed DEF")
        if connections(patched_entries[escaped]) != connections(routed_entries[escaped]):
            sys.exit(f"change_def: net {net} has other connections in the routed DEF")
        new_vias = {via for via in vias_used(routed_entries[escaped]) if via.startswith(("via", "VIA"))}
        unknown = {via for via in new_vias if via not in known_vias and not re.fullmatch(r"VIA\d\d", via)}
        if unknown:
            sys.exit(f"change_def: net {net} uses vias that the patched DEF does not define: {sorted(unknown)}")
        replaced[escaped] = routed_entries[escaped]

    body = []
    for name, entry in patched_entries.items():
        body.extend(replaced.get(name, entry))
    with open(output_path, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"change_def: {len(replaced)} nets spliced into {output_path}")


def def_name(name):
    # DEF escapes the bus brackets of a name that odb gives plain
    if "\\[" in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def compare(release_path, changed_path, nets_path):
    # Count the nets whose wiring or connections differ, and hold the other sections to the release
    release = read_lines(release_path)
    changed = read_lines(changed_path)
    nets = {def_name(net) for net in read_nets(nets_path)}
    release_entries = net_entries(release)
    changed_entries = net_entries(changed)

    failed = False
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first, last = section_bounds(release, section)
        other_first, other_last = section_bounds(changed, section)
        if release[first:last] != changed[other_first:other_last]:
            print(f"FAIL sections: {section} differs from the release")
            failed = True
    if not failed:
        print("change_def: COMPONENTS, PINS and SPECIALNETS match the release")

    added = sorted(set(changed_entries) - set(release_entries))
    removed = sorted(set(release_entries) - set(changed_entries))
    rewired = sorted(name for name in set(release_entries) & set(changed_entries)
                     if wiring(release_entries[name]) != wiring(changed_entries[name]))
    reconnected = sorted(name for name in set(release_entries) & set(changed_entries)
                         if connections(release_entries[name]) != connections(changed_entries[name]))
    differing = set(added) | set(removed) | set(rewired) | set(reconnected)
    print(f"change_def: {len(rewired)} nets with other wiring, {len(reconnected)} with other connections, "
          f"{len(added)} added, {len(removed)} removed")
    outside = sorted(differing - nets)
    unchanged = sorted(nets - differing)
    for name in outside[:20]:
        print(f"change_def: net {name} differs from the release but is not in the change")
    for name in unchanged[:20]:
        print(f"change_def: net {name} is in the change but matches the release")
    if outside or failed:
        print(f"FAIL nets: {len(differing)} nets differ from the release, {len(outside)} of them outside the change")
        return 1
    print(f"PASS nets: {len(differing)} nets differ from the release, all of them in the change of {len(nets)}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        sys.exit(compare(*sys.argv[2:]))
    else:
        sys.exit("usage: change_def.py splice PATCHED ROUTED NETS OUTPUT | compare RELEASE CHANGED NETS")
