# ==============================================================================
# scan_list.py                 Reader of the flow's scan chain list
# ==============================================================================

import re
from pathlib import Path

LOCKUP_WORDS = ("lockup", "latch")


class Element:
    def __init__(self, chain, position, instance, domain, lockup):
        self.chain = chain
        self.position = position
        self.instance = instance
        self.domain = domain
        self.lockup = lockup


def read(path):
    """Chains by index, each a list of elements in order from scan_in.

    A line holds chain, position, instance and clock domain, and a lockup
    latch line also carries the word lockup or latch. Any other line is an
    error, so that a changed format is never read halfway.
    """
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        lockup = any(word.lower() in LOCKUP_WORDS for word in words)
        words = [word for word in words if word.lower() not in LOCKUP_WORDS]
        if len(words) != 4 or not re.fullmatch(r"\d+", words[0]) or not re.fullmatch(r"\d+", words[1]):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(words[0]), int(words[1])
        instance = words[2][1:] if words[2].startswith("\\") else words[2]
        chains.setdefault(chain, []).append(Element(chain, position, instance, words[3], lockup))
    for chain in chains.values():
        chain.sort(key=lambda element: (element.position, not element.lockup))
    return chains


def flops(chain):
    return [element for element in chain if not element.lockup]


def write(chains, path):
    lines = []
    for index, chain in sorted(chains.items()):
        position = 0
        for element in chain:
            word = " lockup" if element.lockup else ""
            lines.append(f"{index} {position} {element.instance} {element.domain}{word}")
            position += 0 if element.lockup else 1
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Faulty copies for the bad cases
# ------------------------------------------------------------------------------

# Edits, one a line:
#   move CHAIN COUNT TO      last COUNT flops of CHAIN appended to chain TO
#   unlatch CHAIN            lockup latches of CHAIN, or of all chains, left out
if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read(args.chains)
    for line in Path(args.edits).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "move" and len(words) == 4:
            source, count, target = (int(word) for word in words[1:])
            moved = flops(chains[source])[-count:]
            chains[source] = [element for element in chains[source] if element not in moved]
            chains[target] += moved
            print(f"{count} flops moved from chain {source} to chain {target}")
        elif words[0] == "unlatch" and len(words) == 2:
            selected = list(chains) if words[1] == "all" else [int(words[1])]
            for chain in selected:
                chains[chain] = flops(chains[chain])
            print(f"lockup latches of chain {words[1]} left out of the list")
        else:
            sys.exit(f"FAIL: cannot read edit '{line}'")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write(chains, args.out)
