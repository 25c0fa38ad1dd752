import sys


def load(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[-1].startswith("end "):
        sys.exit(f"{path}: the record has no end line, so its run did not finish")
    return lines


def known(line):
    return "x" not in line.lower() and "z" not in line.lower()


def main():
    first_path, second_path = sys.argv[1:3]
    first = load(first_path)
    second = load(second_path)

    # a record without settled outputs or register reads proves nothing
    for path, lines in ((first_path, first), (second_path, second)):
        cycles = [line for line in lines if line.startswith("c ")]
        reads = [line for line in lines if line.startswith("r ")]
        if not cycles or not known(cycles[-1]) or not reads:
            sys.exit(f"{path}: the record holds no settled outputs or no register reads")

    differences = 0
    for number, (one, other) in enumerate(zip(first, second), 1):
        if one != other:
            differences += 1
            if differences <= 10:
                print(f"line {number}:\n  {first_path}: {one}\n  {second_path}: {other}")
    differences += abs(len(first) - len(second))

    cycles = sum(line.startswith("c ") for line in first)
    reads = sum(line.startswith("r ") for line in first)
    unknown = sum(line.startswith("c ") and not known(line) for line in first)
    print(f"{cycles} core cycles, {reads} register reads, {unknown} cycles with unknown outputs in {first_path}")
    if differences:
        print(f"PORT COMPARE FAIL: {differences} lines differ")
        return 1
    print("PORT COMPARE PASS: the records are identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
