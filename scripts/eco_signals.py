#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REFERENCE = re.compile(r"[^\s=#]+/[A-Za-z0-9_]+")
EXHAUSTIVE_LIMIT = 20


class SignalError(Exception):
    pass


# LIBERTY FUNCTIONS

def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)


def parse_function(text):
    """Liberty function to a Python expression over the names it uses (M is all ones)."""
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise SignalError(f"unbalanced function '{text}'")
        elif token == "0":
            inner = "0"
        elif token == "1":
            inner = "M"
        elif token == "!":
            inner = f"(M ^ {primary()})"
        elif re.match(r"[A-Za-z_]", token):
            inner = f"v['{token}']"
        else:
            raise SignalError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            inner = f"(M ^ {inner})"
        return inner

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if peek() is not None:
        raise SignalError(f"cannot read function '{text}'")
    return expression


def liberty_groups(text):
    """Yield (kind, name, body) for every cell group of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if brace < 0:
                raise SignalError(f"cell {match.group(1)} is not closed")
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in liberty_groups(text):
            pins = {}
            for kind, pin, pin_body in re.findall(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) in ("input", "output"):
                    pins[pin] = (direction.group(1), function.group(1) if function else None)
            state = None
            storage = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if storage:
                next_state = re.search(r"\b(?:next_state|data_in)\s*:\s*\"([^\"]*)\"", storage.group(4))
                if not next_state:
                    raise SignalError(f"{name}: storage without next state")
                state = (storage.group(2), storage.group(3), next_state.group(1))
            cells[SUFFIX.sub("", name)] = {"pins": pins, "state": state}
    return cells


class Cell:
    """Output functions of one master, with register outputs given as the captured data."""

    def __init__(self, name, entry):
        self.name = name
        self.inputs = [pin for pin, (direction, _) in entry["pins"].items() if direction == "input"]
        self.outputs = {}
        self.register = False
        polarity = None
        if entry["state"]:
            first, second, next_state = entry["state"]
            if "D" not in self.inputs:
                raise SignalError(f"{name}: register without a D input")
            evaluate = eval("lambda v, M: " + parse_function(next_state))
            quiet = {pin: 0 for pin in self.inputs}
            high = evaluate({**quiet, "D": 1}, 1)
            low = evaluate({**quiet, "D": 0}, 1)
            if (high, low) not in ((1, 0), (0, 1)):
                raise SignalError(f"{name}: next state does not follow D")
            polarity = {first: high == 1, second: high == 0}
            self.register = True
        for pin, (direction, function) in entry["pins"].items():
            if direction != "output":
                continue
            if function is None:
                self.outputs[pin] = None
            elif polarity and function.strip() in polarity:
                self.outputs[pin] = ("state", polarity[function.strip()])
            else:
                expression = parse_function(function)
                names = set(re.findall(r"v\['(\w+)'\]", expression))
                if not names <= set(self.inputs):
                    self.outputs[pin] = None
                else:
                    self.outputs[pin] = ("logic", eval("lambda v, M: " + expression), expression)


# NETLIST

def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression.strip("{}").split(",")]
        return [clean(part) for part in parts]
    return [clean(expression)]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.masters = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.find(";") + 1:text.rfind("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith(("input", "output", "wire", "inout")):
                if statement.startswith("input"):
                    self.declare_inputs(statement)
                continue
            self.add_instance(statement)

    def declare_inputs(self, statement):
        words = statement[len("input"):].strip()
        span = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words)
        names = [clean(name) for name in (span.group(3) if span else words).split(",")]
        for name in names:
            if span:
                high, low = int(span.group(1)), int(span.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)

    def master(self, name):
        base = SUFFIX.sub("", name)
        if base not in self.masters:
            if base not in self.library:
                raise SignalError(f"{self.path}: no Liberty cell for {name}")
            self.masters[base] = Cell(base, self.library[base])
        return self.masters[base]

    def add_instance(self, statement):
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not header:
            raise SignalError(f"{self.path}: cannot read '{statement[:80]}'")
        master_name, name = header.group(1), clean(header.group(2))
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", header.group(3)):
            if expression:
                connections[pin] = bits_of(expression)
        if not connections:
            return
        cell = self.master(master_name)
        pins = {}
        for pin, nets in connections.items():
            width = len(nets)
            for offset, net in enumerate(nets):
                label = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                pins[label] = net
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise SignalError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, label)
                else:
                    self.loads.setdefault(net, []).append((name, label))
        self.instances[name] = (cell, pins)

    def net_of(self, reference):
        instance, _, pin = reference.rpartition("/")
        if instance not in self.instances:
            raise SignalError(f"no instance {instance} in {self.path}")
        cell, pins = self.instances[instance]
        if pin not in pins:
            raise SignalError(f"no pin {reference} in {self.path}")
        return pins[pin]

    def output_of(self, instance):
        cell, pins = self.instances[instance]
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        return outputs[0] if len(outputs) == 1 else None

    def cut_key(self, net):
        """Key of the cut point that drives a net, or None where logic drives it."""
        if re.fullmatch(r"\d+'b[01xz]", net):
            return ("constant", net[-1])
        if net not in self.drivers:
            return ("port", net) if net in self.inputs else ("undriven", net)
        instance, pin = self.drivers[net]
        cell, _ = self.instances[instance]
        output = cell.outputs.get(pin.split("[")[0])
        if output is None:
            return ("pin", instance, pin)
        if output[0] == "state":
            return ("register", instance, output[1])
        return None

    def support(self, net):
        seen, keys, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.cut_key(current)
            if key:
                if key[0] != "constant":
                    keys.add(("state", key[1]) if key[0] == "register" else key)
                continue
            instance, _ = self.drivers[current]
            cell, pins = self.instances[instance]
            stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return keys

    def signature(self, net, values, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.cut_key(current)
            if key:
                memo[current] = values.of(key)
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            cell, pins = self.instances[instance]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            unconnected = [name for name in cell.inputs if name not in pins]
            if unconnected:
                raise SignalError(f"{self.path}: {instance} has no net on {', '.join(unconnected)}")
            inputs = {name: memo[pins[name]] for name in cell.inputs}
            memo[current] = cell.outputs[pin][1](inputs, values.mask)
            stack.pop()
        return memo[net]


# CUT-POINT VALUES

class RandomValues:
    """Equal values for equal cut-point names in every netlist: a quarter of the vectors
    uniform, and the rest with each cut point mostly low, mostly high or drawn either way,
    so that wide compares and decodes are also exercised."""

    def __init__(self, count, seed):
        self.count = count - count % 4
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.cache = {}

    def of(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "register":
            value = self.of(("state", key[1]))
            return value if key[2] else value ^ self.mask
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            draw = random.Random(digest).getrandbits
            block = self.count // 4
            low = draw(block) & draw(block) & draw(block)
            high = draw(block) | draw(block) | draw(block)
            either = (draw(block) & draw(block)) if draw(1) else (draw(block) | draw(block))
            self.cache[key] = draw(block) | low << block | high << 2 * block | either << 3 * block
        return self.cache[key]


class ExhaustiveValues:
    def __init__(self, keys):
        self.order = {key: index for index, key in enumerate(sorted(keys, key=str))}
        self.count = 1 << len(self.order)
        self.mask = (1 << self.count) - 1

    def of(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "register":
            value = self.of(("state", key[1]))
            return value if key[2] else value ^ self.mask
        index = self.order[key]
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        return int(f"{pattern:b}".zfill(2 * period) * (self.count // (2 * period)), 2)


# MATCHING

def candidates(reference, old, new, old_value, values, memo_new):
    """Pins of the new netlist on a net equal to the reference pin's, best first."""
    old_instance = reference.rpartition("/")[0]
    pin = reference.rpartition("/")[2]
    old_cell = old.instances[old_instance][0]
    old_output = old.output_of(old_instance)
    old_output_value = old.signature(old_output, values, {}) if old_output else None
    nets = [net for net in set(new.drivers) | new.inputs if new.signature(net, values, memo_new) == old_value]
    ranked = []
    for net in nets:
        pins = list(new.loads.get(net, []))
        if net in new.drivers:
            pins.append(new.drivers[net])
        for instance, label in pins:
            cell = new.instances[instance][0]
            output = new.output_of(instance)
            same_output = (old_output_value is not None and output is not None
                           and new.signature(output, values, memo_new) == old_output_value)
            if same_output and label == pin and cell.outputs.keys() == old_cell.outputs.keys() \
                    and sorted(cell.inputs) == sorted(old_cell.inputs):
                rank, role = 0, "same gate"
            elif same_output:
                rank, role = 1, "same output function"
            elif new.drivers.get(net) == (instance, label):
                rank, role = 2, "driver of the net"
            else:
                rank, role = 3, "other pin on the net"
            ranked.append((rank, instance, label, role, net))
    ranked.sort()
    return nets, ranked


def confirm(old, old_net, new, new_net, count, seed):
    # Synthesis may leave a redundant input in one cone, so both cones take the union.
    support = old.support(old_net) | new.support(new_net)
    if len(support) <= EXHAUSTIVE_LIMIT:
        values = ExhaustiveValues(support)
        method = f"exhaustive, {values.count} vectors on {len(support)} cut points"
    else:
        values = RandomValues(count, seed + 1)
        method = f"random, {values.count} vectors on {len(support)} cut points"
    equal = old.signature(old_net, values, {}) == new.signature(new_net, values, {})
    return equal, method


def read_references(path):
    references = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        if words[0] == "gate":
            found = [word.split("=", 1)[1] for word in words[3:] if "/" in word]
        elif words[0] == "sink":
            found = [words[1]]
        else:
            raise SignalError(f"{path}: unknown action '{words[0]}'")
        references.extend(reference for reference in found if reference not in references)
    return references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--old", required=True, help="netlist that the change list names")
    parser.add_argument("--old-routed", help="routed netlist of the same base, checked as well")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new base")
    parser.add_argument("--new-routed", required=True, help="routed netlist of the new base")
    parser.add_argument("--changes", help="change list whose sources and sinks are matched")
    parser.add_argument("--pin", action="append", default=[], help="one more INSTANCE/PIN to match")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--confirm-vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write", help="the change list with every source and sink replaced")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        references = (read_references(args.changes) if args.changes else []) + args.pin
        if not references:
            raise SignalError("nothing to match")
        if args.write and not args.changes:
            raise SignalError("--write rewrites the change list given by --changes")
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
        new_routed = Netlist(args.new_routed, library)
        old_routed = Netlist(args.old_routed, library) if args.old_routed else None
    except (OSError, SignalError) as error:
        print(f"FAIL eco signals: {error}")
        return 1

    values = RandomValues(args.vectors, args.seed)
    memo_old, memo_new, memo_routed, memo_old_routed = {}, {}, {}, {}
    chosen = {}
    failures = []
    for reference in references:
        print(f"\n{reference}")
        try:
            old_net = old.net_of(reference)
            old_value = old.signature(old_net, values, memo_old)
            ones = bin(old_value).count("1")
            print(f"  net {old_net}, {ones} of {values.count} vectors high, "
                  f"{len(old.support(old_net))} cut points")
            if old_value in (0, values.mask):
                raise SignalError("the net is constant on every vector, so no match can be judged")
            if old_routed:
                routed_net = old_routed.net_of(reference)
                same = old_routed.signature(routed_net, values, memo_old_routed) == old_value
                print(f"  old routed netlist: net {routed_net} {'equal' if same else 'DIFFERENT'}")
                if not same:
                    raise SignalError("the old routed netlist disagrees with the old netlist")
            nets, ranked = candidates(reference, old, new, old_value, values, memo_new)
            complements = sum(1 for net in set(new.drivers) | new.inputs
                              if new.signature(net, values, memo_new) == old_value ^ values.mask)
            print(f"  new netlist: {len(nets)} equal nets ({', '.join(sorted(nets)[:6])}"
                  f"{', ...' if len(nets) > 6 else ''}), {complements} complemented, {len(ranked)} pins")
            choice = None
            for rank, instance, label, role, net in ranked:
                candidate = f"{instance}/{label}"
                try:
                    routed_net = new_routed.net_of(candidate)
                except SignalError:
                    print(f"  {candidate} ({role}) is not in the routed netlist")
                    continue
                if new_routed.signature(routed_net, values, memo_routed) != old_value:
                    print(f"  {candidate} ({role}) differs in the routed netlist")
                    continue
                equal, method = confirm(old, old_net, new_routed, routed_net, args.confirm_vectors, args.seed)
                if not equal:
                    print(f"  {candidate} ({role}) fails the confirmation ({method})")
                    continue
                choice = (candidate, role, net, routed_net, method)
                break
            if choice is None:
                raise SignalError("no equal pin in the new routed netlist")
            same_role = [f"{instance}/{label}" for rank, instance, label, _, _ in ranked if rank == ranked[0][0]]
            print(f"  chosen {choice[0]} ({choice[1]}), net {choice[2]}, routed net {choice[3]}; {choice[4]}")
            if len(same_role) > 1:
                print(f"  {len(same_role)} pins of the same rank: {', '.join(same_role[:8])}"
                      f"{', ...' if len(same_role) > 8 else ''}")
            chosen[reference] = choice[0]
        except SignalError as error:
            print(f"  FAIL {error}")
            failures.append(reference)

    print("\nold pin -> new pin")
    for reference in references:
        print(f"  {reference} -> {chosen.get(reference, 'NO MATCH')}")
    if failures:
        print(f"FAIL eco signals: {len(failures)} of {len(references)} pins have no match")
        return 1

    if args.write:
        text = Path(args.changes).read_text()
        Path(args.write).write_text(REFERENCE.sub(lambda match: chosen.get(match.group(0), match.group(0)), text))
    print(f"PASS eco signals: {len(references)} pins matched on {values.count} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
