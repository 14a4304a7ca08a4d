#!/usr/bin/env python3
"""Base nets that the respin's patched logic reads, searched in a gate netlist of the base."""

import argparse
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
W = 14
UW = W + 17
PW = W + 8


# Liberty functions

def liberty_functions(path):
    """Output functions of the combinational cells; sequential cells are left out."""
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        if re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
            continue
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r'\n\s*direction\s*:\s*"?(\w+)"?', block)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', block)
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = compile_function(function.group(1))
        if outputs:
            functions[match.group(1)] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = "lambda %s: (%s) & MASK" % (", ".join(names) or "_unused=0", expression)
    return names, eval(code, {"MASK": MASK})


# Netlist

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances of a flat netlist as (name, cell, {pin: net}), a bus as a list of nets."""
    text = open(path).read()
    instance = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)\s]+)\s*\)")
    instances = []
    for match in instance.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        end = text.find(");", match.end())
        pins = {}
        for connection in pin.finditer(text, match.end() - 1, end + 1):
            value = connection.group(2).strip()
            if value.startswith("{"):
                pins[connection.group(1)] = [net_name(part) for part in value[1:-1].split(",")]
            else:
                pins[connection.group(1)] = net_name(value)
        instances.append((net_name(match.group(2)), match.group(1), pins))
    return instances


class Netlist:
    """Bit-parallel simulation of the combinational logic on random patterns.

    Every net that no combinational cell drives (register outputs, macro outputs and
    input ports) takes a random value, and forced nets override what drives them.
    """

    def __init__(self, instances, functions, seed=1):
        self.functions = functions
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.registers = {}
        for name, cell, pins in instances:
            self.pins[name] = pins
            outputs = functions.get(cell, {})
            for pin_name, net in pins.items():
                if isinstance(net, list):
                    continue
                if pin_name in outputs:
                    self.drivers[net] = (cell, pin_name, pins)
                else:
                    self.loads.setdefault(net, []).append(name)
            if "$" in name and not isinstance(pins.get("Q", []), list):
                self.registers[name[:name.index("$")]] = pins["Q"]
        self.random = random.Random(seed)
        self.values = {}
        self.forced = {}

    def register(self, name):
        """The Q net of a register bit, by its RTL name (u_unit/register[bit])."""
        return self.registers.get(name)

    def data(self, name):
        """The D net of a register bit."""
        prefix = name + "$"
        for instance, pins in self.pins.items():
            if instance.startswith(prefix):
                return pins["D"]
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.forced:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            cell, pin_name, pins = driver
            names, function = self.functions[cell][pin_name]
            missing = [pins[name] for name in names
                       if pins[name] not in self.values and pins[name] not in self.forced]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.forced.get(pins[name], self.values.get(pins[name])) for name in names]
            self.values[current] = function(*arguments)
            stack.pop()
        return self.forced[net] if net in self.forced else self.values[net]

    def evaluate(self):
        """Drops every driven value and evaluates all nets again with the forced ones."""
        self.values = {net: value for net, value in self.values.items() if net not in self.drivers}
        for net in list(self.drivers):
            self.value(net)


# Patterns and signatures

def words(signatures):
    """Per-pattern integers from bit signatures, bit 0 first."""
    values = [0] * PATTERNS
    for index, bit in enumerate(signatures):
        for pattern in range(PATTERNS):
            if bit >> pattern & 1:
                values[pattern] |= 1 << index
    return values


def signature(values, bit):
    result = 0
    for pattern, value in enumerate(values):
        if value >> bit & 1:
            result |= 1 << pattern
    return result


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def register_bits(netlist, name, width):
    """Signatures of a register's bits; a bit that synthesis removed reads 0."""
    values = []
    for index in range(width):
        net = netlist.register("%s[%d]" % (name, index))
        values.append(netlist.value(net) if net else 0)
    return values


def register_value(netlist, name):
    return netlist.value(netlist.register(name))


def bias(netlist, name, width, value):
    """Sets a register to a value in every other pattern, so that a rare decode is seen."""
    chosen = sum(1 << pattern for pattern in range(0, PATTERNS, 2))
    for bit in range(width):
        net = netlist.register("%s[%d]" % (name, bit) if width > 1 else name)
        netlist.forced[net] = (netlist.value(net) & ~chosen | (chosen if value >> bit & 1 else 0)) & MASK


# Reports

def search(netlist, target, prefix):
    equal = [net for net, value in netlist.values.items() if value == target and net.startswith(prefix)]
    inverse = [net for net, value in netlist.values.items() if value == target ^ MASK and net.startswith(prefix)]
    return equal, inverse


def xor_pair(netlist, target, prefix):
    table = {}
    for net, value in netlist.values.items():
        if net.startswith(prefix):
            table.setdefault(value, net)
    for net, value in netlist.values.items():
        if net.startswith(prefix):
            for wanted in (value ^ target, value ^ target ^ MASK):
                other = table.get(wanted)
                if other is not None and other != net:
                    return net, other
    return None


def report_net(label, netlist, target, prefix, pairs=False):
    equal, inverse = search(netlist, target, prefix)
    if equal or inverse:
        print("%-46s present: %s" % (label, ", ".join(equal[:2] + ["~" + net for net in inverse[:2]])))
        return True
    line = "%-46s MISSING" % label
    if pairs:
        pair = xor_pair(netlist, target, prefix)
        line += ", and no two nets give it by one XOR" if pair is None else ", but %s ^ %s gives it" % pair
    print(line)
    return False


def report_register(netlist, name):
    net = netlist.register(name)
    present = net is not None and net in netlist.loads
    print("%-46s %s" % (name, "present" if present else "MISSING"))
    return present


def report_registers(netlist, name, width):
    nets = [netlist.register("%s[%d]" % (name, bit)) for bit in range(width)]
    missing = [bit for bit, net in enumerate(nets) if net is None or net not in netlist.loads]
    label = "%s[%d:0]" % (name, width - 1)
    print("%-46s %s" % (label, "present" if not missing else "MISSING bits %s" % missing))
    return not missing


def report_port(netlist, net):
    present = net in netlist.loads or net in netlist.drivers or net in netlist.registers.values()
    print("%-46s %s" % (net, "present" if present else "MISSING"))
    return present


# Change one: stage 7 of the butterfly

PARTS = ("upper_re", "upper_im", "lower_re", "lower_im")
RESULTS = ("result_x0_re", "result_x0_im", "result_x1_re", "result_x1_im")


def stage7(netlist, butterfly, part, half_even):
    """Per pattern, the part's result word, and signatures of its high clip and of an even tie."""
    scale = register_value(netlist, butterfly + "/scale_7")
    zero = register_value(netlist, "%s/remainder_zero_7[%d]" % (butterfly, part))
    value = words(register_bits(netlist, "%s/%s" % (butterfly, PARTS[part]), UW))
    expected = [0] * PATTERNS
    highs = 0
    even_ties = 0
    for pattern in range(PATTERNS):
        v = value[pattern]
        halving = scale >> pattern & 1
        truncated = ((v >> (UW - 1)) << (W + 1) | v >> 16) if halving else v >> 15
        guard = v >> (15 if halving else 14) & 1
        even_tie = guard and zero >> pattern & 1 and not truncated & 1
        carry = guard and not (half_even and even_tie)
        ones_below = (truncated & ((1 << (W - 1)) - 1)) == (1 << (W - 1)) - 1
        top, next_top, sign_bit = truncated >> (W + 1) & 1, truncated >> W & 1, truncated >> (W - 1) & 1
        over = not top and (next_top or sign_bit or (ones_below and carry))
        under = top and not (next_top and sign_bit) and not (next_top and ones_below and carry)
        if over or under:
            expected[pattern] = (int(under) << (W - 1)) | (((1 << (W - 1)) - 1) if over else 0)
        else:
            expected[pattern] = (truncated + carry) & ((1 << W) - 1)
        highs |= int(bool(over)) << pattern
        even_ties |= int(bool(even_tie)) << pattern
    return expected, highs, even_ties


def stage7_mismatches(netlist, butterfly, half_even):
    mismatches = 0
    for part in range(4):
        expected = stage7(netlist, butterfly, part, half_even)[0]
        for bit in range(W):
            data = netlist.data("%s/%s[%d]" % (butterfly, RESULTS[part], bit))
            if netlist.value(data) != signature(expected, bit):
                mismatches += 1
    return mismatches


def rounding(netlist, butterfly):
    """Round-half-even in the butterfly, as a carry-in edit or else as an edit of bit 0.

    The two roundings differ only at a tie whose truncated value is even, and there
    only in bit 0 of the result, which becomes 1 if the part clips high and 0 otherwise.
    """
    print("== round-half-even, %s" % butterfly)
    present = report_register(netlist, butterfly + "/scale_7")
    netlist.forced[netlist.register(butterfly + "/valid_7")] = MASK
    netlist.evaluate()
    scale = register_value(netlist, butterfly + "/scale_7")
    guards = []
    carry_nets = True
    for part in range(4):
        present &= report_register(netlist, "%s/remainder_zero_7[%d]" % (butterfly, part))
        for bit in (14, 15, 16):
            present &= report_register(netlist, "%s/%s[%d]" % (butterfly, PARTS[part], bit))
        v14, v15, v16 = (register_value(netlist, "%s/%s[%d]" % (butterfly, PARTS[part], bit)) for bit in (14, 15, 16))
        guard = (scale & v15) | (~scale & v14 & MASK)
        lowest = (scale & v16) | (~scale & v15 & MASK)
        carry_nets &= report_net("part %d carry-in (guard)" % part, netlist, guard, butterfly)
        carry_nets &= report_net("part %d truncated bit 0" % part, netlist, lowest, butterfly)
        guards.append((guard, lowest, register_value(netlist, "%s/remainder_zero_7[%d]" % (butterfly, part))))
        report_net("part %d clips high" % part, netlist, stage7(netlist, butterfly, part, False)[1], butterfly)

    unedited = stage7_mismatches(netlist, butterfly, False)
    print("result bits whose D is not round-half-up, unedited: %d of %d" % (unedited, 4 * W))
    if carry_nets:
        for guard, lowest, zero in guards:
            equal, inverse = search(netlist, guard, butterfly)
            carry = guard & ((~zero & MASK) | lowest)
            for net in equal:
                netlist.forced[net] = carry
            for net in inverse:
                netlist.forced[net] = carry ^ MASK
        edit = "loads of the carry-in moved to guard & (~remainder_zero | bit 0)"
    else:
        for part in range(4):
            _, highs, even_ties = stage7(netlist, butterfly, part, True)
            data = netlist.data("%s/%s[0]" % (butterfly, RESULTS[part]))
            netlist.forced[data] = (netlist.value(data) & ~even_ties | even_ties & highs) & MASK
        edit = "D of each result bit 0 replaced at an even tie"
    netlist.evaluate()
    edited = stage7_mismatches(netlist, butterfly, True)
    print("result bits whose D is not round-half-even, %s: %d of %d" % (edit, edited, 4 * W))
    netlist.forced.clear()
    netlist.evaluate()
    return present and unedited == 0 and edited == 0, carry_nets


# Change two: slicer overload and trailer word 2

def equalized(netlist, slicer):
    products = {}
    for name in ("re_re_low", "re_re_high", "im_im_low", "im_im_high",
                 "re_im_low", "re_im_high", "im_re_low", "im_re_high"):
        products[name] = [signed(value, PW) for value in words(register_bits(netlist, "%s/%s" % (slicer, name), PW))]
    real = [((a - b) << 8) + c - d + 2048 for a, b, c, d in
            zip(products["re_re_high"], products["im_im_high"], products["re_re_low"], products["im_im_low"])]
    imaginary = [((a + b) << 8) + c + d + 2048 for a, b, c, d in
                 zip(products["re_im_high"], products["im_re_high"], products["re_im_low"], products["im_re_low"])]
    return {"re": real, "im": imaginary}


def beyond(grid, width, upper_half, remainder):
    index = signed(grid, width)
    return index > 32 or (index == 32 and upper_half and remainder) or index < -33 or (index == -33 and not upper_half)


def overload(netlist, slicer, report):
    """The slicer overload, as a sticky spare flop set from the slicer's stage-3 overload flop
    and read into bit 0 of trailer word 2, and what building that stage-3 flop needs."""
    print("== slicer overload, %s and %s" % (slicer, report))
    sums = equalized(netlist, slicer)
    kept = report_register(netlist, slicer + "/overload_3")

    present = True
    for part, width in (("re", 12), ("im", 13)):
        present &= report_registers(netlist, "%s/grid_%s" % (slicer, part), width)
        report_net("Z_%s[%d], grid_%s[0] D" % (part, W - 8, part), netlist, signature(sums[part], W + 4), slicer)
        bit_kept = report_register(netlist, "%s/upper_half_%s" % (slicer, part))
        bit_kept &= report_register(netlist, "%s/remainder_%s" % (slicer, part))
        if not bit_kept:
            present &= report_net("Z_%s[%d], upper half of a cell" % (part, W - 9), netlist,
                                  signature(sums[part], W + 3), slicer, pairs=True)
            remainder = 0
            for bit in range(12, W + 3):
                remainder |= signature(sums[part], bit)
                report_net("Z_%s[%d]" % (part, bit - 12), netlist, signature(sums[part], bit), slicer, pairs=True)
            present &= report_net("Z_%s[%d:0] nonzero" % (part, W - 10), netlist, remainder, slicer)
        else:
            upper = netlist.value(netlist.data("%s/upper_half_%s" % (slicer, part)))
            rest = netlist.value(netlist.data("%s/remainder_%s" % (slicer, part)))
            remainder = 0
            for bit in range(12, W + 3):
                remainder |= signature(sums[part], bit)
            right = upper == signature(sums[part], W + 3) and rest == remainder
            print("%-46s %s" % ("kept bits of Z_%s, D against the sum" % part, "equal" if right else "DIFFERENT"))
            present &= right
    present &= report_registers(netlist, slicer + "/class_2", 2)
    present &= report_register(netlist, slicer + "/valid_2")

    if kept:
        grids = {part: words(register_bits(netlist, "%s/grid_%s" % (slicer, part), width))
                 for part, width in (("re", 12), ("im", 13))}
        halves = {part: register_value(netlist, "%s/upper_half_%s" % (slicer, part)) for part in ("re", "im")}
        rests = {part: register_value(netlist, "%s/remainder_%s" % (slicer, part)) for part in ("re", "im")}
        classes = words(register_bits(netlist, slicer + "/class_2", 2))
        valid = register_value(netlist, slicer + "/valid_2")
        expected = 0
        for pattern in range(PATTERNS):
            data = classes[pattern] == 1 and valid >> pattern & 1
            out = any(beyond(grids[part][pattern], width, halves[part] >> pattern & 1, rests[part] >> pattern & 1)
                      for part, width in (("re", 12), ("im", 13)))
            expected |= int(bool(data and out)) << pattern
        right = netlist.value(netlist.data(slicer + "/overload_3")) == expected
        print("%-46s %s" % ("overload_3 D against the overload rule", "equal" if right else "DIFFERENT"))
        present &= right

    # A report starts only while none is active.
    bias(netlist, report + "/word_index", 11, 1540)
    bias(netlist, report + "/active", 1, 1)
    netlist.forced[netlist.register("u_sequencer/report_start")] = 0
    netlist.evaluate()
    active = register_value(netlist, report + "/active")
    word = words(register_bits(netlist, report + "/word_index", 11))
    trailer = sum(1 << pattern for pattern in range(PATTERNS) if word[pattern] == 1540)
    tvalid, tready, tlast = (netlist.value(net) for net in ("m_res_tvalid", "m_res_tready", "m_res_tlast"))
    loaded = active & ((~tvalid & MASK) | tready) & trailer
    for net in ("m_res_tvalid", "m_res_tready", "m_res_tlast", "core_rst_n"):
        present &= report_port(netlist, net)
    present &= report_net("trailer word 2 moves", netlist, tvalid & tready & tlast, "")
    present &= report_net("trailer word 2 loaded", netlist, loaded, report)
    data = netlist.value(netlist.data(report + "/m_res_tdata[0]"))
    free = data & loaded == 0
    print("%-46s %s" % ("m_res_tdata[0] D is 0 as trailer word 2 loads", "yes" if free else "NO"))
    netlist.forced.clear()
    netlist.evaluate()
    return present and free, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist of the base, for example written from 2_floorplan.odb")
    parser.add_argument("liberty", help="Liberty of the standard cells")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    netlist = Netlist(instances, liberty_functions(arguments.liberty))
    netlist.evaluate()
    print("%s: %d instances, %d nets driven by logic, %d random patterns"
          % (arguments.netlist, len(instances), len(netlist.drivers), PATTERNS))

    rounding_ok, carry_nets = rounding(netlist, "u_fft_butterfly")
    overload_ok, kept = overload(netlist, "u_eq_slicer", "u_res_out")
    print("== verdict")
    if not rounding_ok:
        print("round-half-even: NOT BUILDABLE from the base nets")
    elif carry_nets:
        print("round-half-even: buildable, one gate a part on the carry-in")
    else:
        print("round-half-even: buildable only as an edit of each result bit 0, the carry-in is no net")
    if not overload_ok:
        print("slicer overload: NOT BUILDABLE from the base nets")
    elif kept:
        print("slicer overload: buildable, a sticky spare flop on overload_3 and a gate into trailer word 2")
    else:
        print("slicer overload: buildable only with the overload rule in spare gates")
    return 0 if rounding_ok and overload_ok else 1


if __name__ == "__main__":
    sys.exit(main())
