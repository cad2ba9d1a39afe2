# ============================================================================
# cone_swapped_cell.py  Netlist with one product cone cell swapped
# ============================================================================

import importlib.util
import pathlib
import re
import sys

REGISTER = "u_branch_v.product_i[0][16]"
SWAP     = ("nand2", "nor2")


def main():
    source, liberty, target = sys.argv[1:4]
    extract_path = pathlib.Path(__file__).resolve().parents[1] / "cone" / "extract_cone.py"
    spec = importlib.util.spec_from_file_location("extract_cone", extract_path)
    extract = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(extract)

    library = extract.read_liberty(liberty)
    _, _, instances, drivers = extract.read_netlist(source, library)
    flops = [cell for cell in instances if extract.register_of(cell["name"]) == REGISTER]
    if len(flops) != 1:
        sys.exit(f"{len(flops)} flip-flops of {REGISTER}")

    # The NAND2 nearest to the data pin, searched breadth first
    chosen = None
    queue = [flops[0]["pins"]["D"]]
    seen = set()
    while queue and chosen is None:
        bit = queue.pop(0)
        if bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        cell = instances[drivers[bit][0]]
        entry = library[cell["cell"]]
        if entry["state"]:
            continue
        if re.search(rf"__{SWAP[0]}_\d+$", cell["cell"]):
            chosen = cell
        queue += [cell["pins"][pin] for pin in sorted(entry["inputs"])]
    if chosen is None:
        sys.exit(f"no {SWAP[0]} cell in the cone of {REGISTER}")

    text = pathlib.Path(source).read_text()
    name = re.escape("\\" + chosen["name"] + " ") if not re.fullmatch(r"[A-Za-z_]\w*", chosen["name"]) \
        else re.escape(chosen["name"]) + r"\b"
    pattern = re.compile(rf"(\n\s*){re.escape(chosen['cell'])}(\s+{name})")
    swapped = chosen["cell"].replace(f"__{SWAP[0]}_", f"__{SWAP[1]}_")
    text, count = pattern.subn(rf"\g<1>{swapped}\g<2>", text)
    if count != 1:
        sys.exit(f"{count} statements of {chosen['name']}")
    if swapped not in library:
        sys.exit(f"{swapped} is not in the library")
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(target).write_text(text)
    print(f"{chosen['name']}: {chosen['cell']} swapped for {swapped} in the cone of {REGISTER}")


if __name__ == "__main__":
    main()
