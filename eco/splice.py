"""ECO stage 3: the changed nets' new wiring, copied from the scratch routing into the edited DEF.

Every other net keeps release 1.1's wiring exactly, since its lines are copied unchanged. Vias that
the router defined in the scratch session are added to the VIAS section.
"""
import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(lines):
    """Start and end line of each top-level section such as NETS or VIAS."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\s+(\d+)\s*;", line)
        if match:
            found[match.group(1)] = [number, None, int(match.group(2))]
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\b", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = number
    return found


def entries(lines, start, end):
    """Each '- NAME ... ;' entry of a section, by name, as a list of lines."""
    result, name, body = {}, None, []
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and name is None:
            name, body = match.group(1), []
        if name is None:
            if line.strip():
                raise SpliceError(f"line outside an entry: {line.strip()[:80]}")
            continue
        body.append(line)
        if line.rstrip().endswith(";"):
            if name in result:
                raise SpliceError(f"{name} appears twice")
            result[name] = body
            name = None
    if name is not None:
        raise SpliceError(f"entry {name} has no end")
    return result


def pins_of(body):
    text = " ".join(line.strip() for line in body)
    head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|NONDEFAULTRULE)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def splice(edited_path, scratch_path, nets_path, output_path):
    with open(edited_path) as stream:
        edited = stream.read().split("\n")
    with open(scratch_path) as stream:
        scratch = stream.read().split("\n")
    with open(nets_path) as stream:
        changed = [name for name in stream.read().split() if name]
    if not changed:
        raise SpliceError("no changed nets listed")

    edited_sections, scratch_sections = sections(edited), sections(scratch)
    for name in ("NETS", "VIAS"):
        for which, found in (("edited", edited_sections), ("scratch", scratch_sections)):
            if name not in found or found[name][1] is None:
                raise SpliceError(f"the {which} DEF has no complete {name} section")

    edited_nets = entries(edited, *edited_sections["NETS"][:2])
    scratch_nets = entries(scratch, *scratch_sections["NETS"][:2])
    edited_vias = entries(edited, *edited_sections["VIAS"][:2])
    scratch_vias = entries(scratch, *scratch_sections["VIAS"][:2])

    replaced = {}
    for name in changed:
        if name not in edited_nets:
            raise SpliceError(f"changed net {name} is not in the edited DEF")
        if name not in scratch_nets:
            raise SpliceError(f"changed net {name} is not in the scratch DEF")
        if pins_of(edited_nets[name]) != pins_of(scratch_nets[name]):
            raise SpliceError(f"changed net {name} has other pins in the scratch DEF")
        replaced[name] = scratch_nets[name]

    # the scratch session's own vias that the new wiring uses
    used = set()
    for body in replaced.values():
        for line in body:
            used.update(line.split())
    new_vias = [name for name in scratch_vias if name not in edited_vias and name in used]

    output = []
    nets_start, nets_end = edited_sections["NETS"][:2]
    vias_start, vias_end = edited_sections["VIAS"][:2]
    skip_until = None
    for number, line in enumerate(edited):
        if number == vias_start:
            count = edited_sections["VIAS"][2] + len(new_vias)
            output.append(re.sub(r"\d+", str(count), line, count=1))
            continue
        if number == vias_end:
            for name in new_vias:
                output.extend(scratch_vias[name])
            output.append(line)
            continue
        if nets_start < number < nets_end:
            if skip_until is not None:
                if number <= skip_until:
                    continue
                skip_until = None
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match and match.group(1) in replaced:
                body = edited_nets[match.group(1)]
                skip_until = number + len(body) - 1
                output.extend(replaced[match.group(1)])
                continue
        output.append(line)

    with open(output_path, "w") as stream:
        stream.write("\n".join(output))
    return len(replaced), new_vias


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)
    try:
        count, vias = splice(args.edited, args.scratch, args.nets, args.output)
    except (OSError, SpliceError) as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1
    print(f"nets_spliced {count}")
    print(f"vias_added {len(vias)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
