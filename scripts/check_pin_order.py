import re
import sys

COLUMNS = ["edge", "order", "port", "layer", "x_um", "y_um"]
EDGES = ["north", "south", "east", "west"]


def read_pins(path, failures):
    pins = {}
    block = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return block, None
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
    comments = [line for number, line in rows if line.startswith("#")]
    rows = [(number, line) for number, line in rows if not line.startswith("#")]
    for line in comments:
        match = re.search(r"from block (\S+),", line)
        if match:
            block = match.group(1)
    if not rows or rows[0][1].split(",") != COLUMNS:
        failures.append(f"{path} has no header line {','.join(COLUMNS)}")
        return block, None
    for number, line in rows[1:]:
        fields = line.split(",")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields, not {len(COLUMNS)}")
            edge, order, port, layer, x, y = fields
            if edge not in EDGES:
                raise ValueError(f"unknown edge {edge}")
            if port in pins:
                raise ValueError(f"port {port} given twice")
            pins[port] = (edge, int(order), layer, float(x), float(y))
        except ValueError as error:
            failures.append(f"{path} line {number} is unreadable: {error}")
    return block, pins


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_order.py REFERENCE_CSV DATABASE_CSV")
        return 1
    reference_path, actual_path = sys.argv[1:]
    failures = []
    _, expected = read_pins(reference_path, failures)
    block, actual = read_pins(actual_path, failures)
    if block is None:
        failures.append(f"{actual_path} does not name its block")

    if expected is not None and actual is not None:
        for port, (edge, order, layer, x, y) in expected.items():
            if port not in actual:
                failures.append(f"{port} is missing (expected {edge} {order})")
                continue
            new_edge, new_order, new_layer, new_x, new_y = actual[port]
            if (new_edge, new_order) != (edge, order):
                failures.append(f"{port} is {new_edge} {new_order}, not {edge} {order}")
            if new_layer != layer:
                failures.append(f"{port} is on {new_layer}, not {layer}")
            if abs(new_x - x) > 0.0005 or abs(new_y - y) > 0.0005:
                failures.append(f"{port} moved to ({new_x:.3f}, {new_y:.3f}) um from ({x:.3f}, {y:.3f}) um")
        for port, (edge, order, *_) in actual.items():
            if port not in expected:
                failures.append(f"{port} is extra ({edge} {order})")

    for failure in failures:
        print(f"PIN ORDER FAIL {failure}")
    if failures:
        return 1
    print(f"PIN ORDER PASS {block} {len(actual)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
