#!/usr/bin/env python3
"""Transaction-level reference model of dcm and generator of the bench's command scripts."""

import argparse
import os
import sys

HOSTS = 8
BLOCKS = 4096
NODES = 512
TAGS = 64
TRACKER_ENTRIES = 32

MAP, SHARE, RELEASE, QUERY = 0, 1, 2, 3

OK = 0
ALREADY_MAPPED = 1
NOT_MAPPED = 2
POOL_FULL = 3
TABLE_FULL = 4
ALREADY_OWNER = 5
TAGS_FULL = 6

STATUS_TRANSLATED = 0
STATUS_DISABLED = 1
STATUS_OUTSIDE = 2
STATUS_UNMAPPED = 3

# APB register addresses
HOST_CTRL = 0x000
HOST_WINDOW = 0x004
STATUS = 0x100
ACK_DROPPED = 0x104
RELEASES_DONE = 0x108
NODE_READS = 0x10C
PEAK_NODE_READS = 0x110
WINDOW_RESET = 0x0FFF0000


def digits(vbn):
    return (vbn >> 8) & 0xF, (vbn >> 4) & 0xF, vbn & 0xF


def command(opcode, ident, host=0, vbn=0, target_host=0, target_vbn=0, block=0, label=0):
    data = ident & 0xFF
    data |= (opcode & 3) << 8
    data |= (host & 7) << 12
    data |= (vbn & 0xFFF) << 16
    data |= (target_host & 7) << 28
    data |= (target_vbn & 0xFFF) << 32
    data |= (block & 0xFFF) << 48
    data |= (label & (2**64 - 1)) << 64
    return data


def response(opcode, ident, error=0, block=0, owners=0, shared=0, releasing=0, tag=0):
    data = ident & 0xFF
    data |= (opcode & 3) << 8
    data |= (error & 0xF) << 12
    data |= (block & 0xFFF) << 16
    data |= (owners & 0xFF) << 28
    data |= (shared & 1) << 36
    data |= (releasing & 1) << 37
    data |= (tag & 0x3F) << 38
    return data


class Ownership:
    def __init__(self):
        self.owners = 0
        self.shared = 0
        self.tag = 0
        self.releasing = 0
        self.vbns = {}  # host -> VBN that maps the block


class Release:
    def __init__(self, ident, block, owners, entry, generation):
        self.ident = ident
        self.block = block
        self.owners = owners
        self.waiting = owners
        self.entry = entry
        self.generation = generation


class Dcm:
    def __init__(self):
        self.enable = [0] * HOSTS
        self.window = [WINDOW_RESET] * HOSTS
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.nodes = {root: [None] * 16 for root in range(HOSTS)}
        self.node_used = [root < HOSTS for root in range(NODES)]
        self.block_used = [False] * BLOCKS
        self.ownership = [Ownership() for _ in range(BLOCKS)]
        self.tag_used = [False] * TAGS
        self.tag_label = [0] * TAGS
        self.tracker = [None] * TRACKER_ENTRIES
        self.generation = [0] * TRACKER_ENTRIES
        self.age = []
        self.ack_dropped = 0
        self.releases_done = 0

    def apb_reset(self):
        self.enable = [0] * HOSTS
        self.window = [WINDOW_RESET] * HOSTS

    # TRANSLATION

    def walk(self, host, vbn):
        digit1, digit2, digit3 = digits(vbn)
        node = host
        for digit in (digit1, digit2):
            entry = self.nodes[node][digit]
            if entry is None:
                return None
            node = entry
        return self.nodes[node][digit3]

    def translate(self, host, address):
        vbn = (address >> 28) & 0xFFF
        if not self.enable[host]:
            return STATUS_DISABLED, 0
        first = self.window[host] & 0xFFF
        last = (self.window[host] >> 16) & 0xFFF
        if vbn < first or vbn > last:
            return STATUS_OUTSIDE, 0
        block = self.walk(host, vbn)
        if block is None:
            return STATUS_UNMAPPED, 0
        return STATUS_TRANSLATED, block

    # TABLE EDITS

    def nodes_needed(self, host, vbn):
        digit1, digit2, _ = digits(vbn)
        level2 = self.nodes[host][digit1]
        if level2 is None:
            return 2
        if self.nodes[level2][digit2] is None:
            return 1
        return 0

    def free_nodes(self):
        return self.node_used.count(False)

    def take_node(self):
        node = self.node_used.index(False)
        self.node_used[node] = True
        self.nodes[node] = [None] * 16
        return node

    def link(self, host, vbn, block):
        digit1, digit2, digit3 = digits(vbn)
        if self.nodes[host][digit1] is None:
            self.nodes[host][digit1] = self.take_node()
        level2 = self.nodes[host][digit1]
        if self.nodes[level2][digit2] is None:
            self.nodes[level2][digit2] = self.take_node()
        leaf = self.nodes[level2][digit2]
        self.nodes[leaf][digit3] = block

    def unlink(self, host, vbn):
        digit1, digit2, digit3 = digits(vbn)
        level2 = self.nodes[host][digit1]
        leaf = self.nodes[level2][digit2]
        self.nodes[leaf][digit3] = None
        if all(entry is None for entry in self.nodes[leaf]):
            self.nodes[level2][digit2] = None
            self.free_node(leaf)
            if all(entry is None for entry in self.nodes[level2]):
                self.nodes[host][digit1] = None
                self.free_node(level2)

    def free_node(self, node):
        self.node_used[node] = False
        del self.nodes[node]

    # COMMANDS

    def execute(self, data):
        """Runs one command. Returns the response, or a Release for a release that is waiting."""
        ident = data & 0xFF
        opcode = (data >> 8) & 3
        host = (data >> 12) & 7
        vbn = (data >> 16) & 0xFFF
        target_host = (data >> 28) & 7
        target_vbn = (data >> 32) & 0xFFF
        block = (data >> 48) & 0xFFF
        label = (data >> 64) & (2**64 - 1)
        if opcode == MAP:
            return self.map(ident, host, vbn)
        if opcode == SHARE:
            return self.share(ident, host, vbn, target_host, target_vbn, label)
        if opcode == RELEASE:
            return self.release(ident, host, vbn)
        return self.query(ident, block)

    def map(self, ident, host, vbn):
        if self.walk(host, vbn) is not None:
            return response(MAP, ident, ALREADY_MAPPED)
        if all(self.block_used):
            return response(MAP, ident, POOL_FULL)
        if self.nodes_needed(host, vbn) > self.free_nodes():
            return response(MAP, ident, TABLE_FULL)
        block = self.block_used.index(False)
        self.block_used[block] = True
        entry = self.ownership[block]
        entry.owners = 1 << host
        entry.vbns = {host: vbn}
        self.link(host, vbn, block)
        return response(MAP, ident, OK, block)

    def share(self, ident, host, vbn, target_host, target_vbn, label):
        block = self.walk(host, vbn)
        if block is None:
            return response(SHARE, ident, NOT_MAPPED)
        entry = self.ownership[block]
        if entry.owners >> target_host & 1:
            return response(SHARE, ident, ALREADY_OWNER, block)
        if self.walk(target_host, target_vbn) is not None:
            return response(SHARE, ident, ALREADY_MAPPED, block)
        if not entry.shared and all(self.tag_used):
            return response(SHARE, ident, TAGS_FULL, block)
        if self.nodes_needed(target_host, target_vbn) > self.free_nodes():
            return response(SHARE, ident, TABLE_FULL, block)
        if not entry.shared:
            tag = self.tag_used.index(False)
            self.tag_used[tag] = True
            self.tag_label[tag] = label
            entry.shared = 1
            entry.tag = tag
        entry.owners |= 1 << target_host
        entry.vbns[target_host] = target_vbn
        self.link(target_host, target_vbn, block)
        return response(SHARE, ident, OK, block, tag=entry.tag)

    def release(self, ident, host, vbn):
        block = self.walk(host, vbn)
        if block is None:
            return response(RELEASE, ident, NOT_MAPPED)
        entry = self.ownership[block]
        for owner, owner_vbn in sorted(entry.vbns.items()):
            self.unlink(owner, owner_vbn)
        entry.releasing = 1
        free_entries = [index for index in range(TRACKER_ENTRIES) if self.tracker[index] is None]
        if not free_entries:
            raise RuntimeError("tracker full: the release would wait at step 5")
        index = free_entries[0]
        self.generation[index] ^= 1
        release = Release(ident, block, entry.owners, index, self.generation[index])
        self.tracker[index] = release
        self.age.append(index)
        return release

    def query(self, ident, block):
        entry = self.ownership[block]
        return response(QUERY, ident, OK, block, entry.owners, entry.shared, entry.releasing,
                        entry.tag if entry.shared else 0)

    # ACKNOWLEDGMENTS AND RETIREMENT

    def acknowledge(self, host, identifier):
        index = identifier & 0x1F
        generation = identifier >> 5 & 1
        release = self.tracker[index]
        if release is None or release.generation != generation or not release.waiting >> host & 1:
            self.ack_dropped = (self.ack_dropped + 1) & 0xFFFF
            return False
        release.waiting &= ~(1 << host)
        return True

    def retire(self):
        """Retires the oldest complete release, if any, and returns its response."""
        for index in self.age:
            release = self.tracker[index]
            if release.waiting == 0:
                self.age.remove(index)
                self.tracker[index] = None
                entry = self.ownership[release.block]
                if entry.shared:
                    self.tag_used[entry.tag] = False
                    self.tag_label[entry.tag] = 0
                self.ownership[release.block] = Ownership()
                self.block_used[release.block] = False
                self.releases_done = (self.releases_done + 1) & 0xFFFF
                return response(RELEASE, release.ident, OK, release.block, release.owners)
        return None

    # APB REGISTERS

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFC
        if address < 0x80:
            host, offset = address >> 4, address & 0xF
            if offset == 0:
                return self.enable[host], 0
            if offset == 4:
                return self.window[host], 0
            return 0, 1
        counters = {
            STATUS: 2,
            ACK_DROPPED: self.ack_dropped,
            RELEASES_DONE: self.releases_done,
        }
        if address in counters:
            return counters[address], 0
        if address in (NODE_READS, PEAK_NODE_READS):
            return None, 0
        return 0, 1

    def apb_write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        if address < 0x80:
            host, offset = address >> 4, address & 0xF
            if offset == 0:
                self.enable[host] = data & 1
                return 0
            if offset == 4:
                self.window[host] = data & 0x0FFF0FFF
                return 0
        return 1


# BENCH SCRIPTS
#
# One line per step, 80 hex digits:
#   [319:312] step, [311:256] argument, [255:192] response mask, [191:64] command, [63:0] response

STEP_END = 0x00
STEP_COMMAND = 0x01       # response in command order
STEP_RELEASE = 0x02       # response at retirement, hosts acknowledge on their own
STEP_RELEASE_HELD = 0x03  # response at retirement, acknowledgments held
STEP_ACK_HELD = 0x04      # argument: host mask; held acknowledgments leave together
STEP_DRAIN = 0x05         # wait for every command response
STEP_MARK = 0x06          # argument: marker number for the run's own code
STEP_ACK_WRONG_GENERATION = 0x08  # argument: host
STEP_ACK_NOT_OWNER = 0x09          # argument: host that was not invalidated
STEP_ACK_IDLE_ENTRY = 0x0A         # argument: host
STEP_ACK_AGAIN = 0x0B              # argument: host, repeats its last acknowledgment
STEP_CHECK_COUNTERS = 0x0C

FULL_MASK = 2**64 - 1


class Script:
    def __init__(self, model):
        self.model = model
        self.lines = []
        self.ident = 0
        self.held = []

    def add(self, step, argument=0, mask=0, data=0, expect=0):
        self.lines.append((step, argument, mask, data, expect))

    def next_ident(self):
        self.ident = (self.ident + 1) & 0xFF
        return self.ident

    def command(self, opcode, mask=FULL_MASK, held=False, drain=True, **fields):
        data = command(opcode, self.next_ident(), **fields)
        result = self.model.execute(data)
        if isinstance(result, Release):
            step = STEP_RELEASE_HELD if held else STEP_RELEASE
            expect = response(RELEASE, result.ident, OK, result.block, result.owners)
            self.add(step, 0, FULL_MASK, data, expect)
            if held:
                self.held.append(result)
            else:
                # Wait for the response, so that later commands see the block free. A
                # batch without the wait must end with its own drain.
                self.acknowledge_all(result)
                if drain:
                    self.add(STEP_DRAIN)
            return result
        if opcode == QUERY and (result >> 28) & 0x3FF == 0:
            # A free block may return its number or zero in the block field.
            mask &= ~(0xFFF << 16)
        self.add(STEP_COMMAND, 0, mask, data, result)
        return result

    def acknowledge_all(self, release):
        for host in range(HOSTS):
            if release.owners >> host & 1:
                self.model.acknowledge(host, release.generation << 5 | release.entry)
        while self.model.retire() is not None:
            pass

    def acknowledge_held(self, host_mask):
        self.add(STEP_ACK_HELD, host_mask)
        for release in self.held:
            for host in range(HOSTS):
                if host_mask >> host & 1 and release.owners >> host & 1:
                    self.model.acknowledge(host, release.generation << 5 | release.entry)
        self.held = [release for release in self.held if release.waiting]
        while self.model.retire() is not None:
            pass

    def map(self, host, vbn, **options):
        return self.command(MAP, host=host, vbn=vbn, **options)

    def share(self, host, vbn, target_host, target_vbn, label=0, **options):
        return self.command(SHARE, host=host, vbn=vbn, target_host=target_host,
                            target_vbn=target_vbn, label=label, **options)

    def release(self, host, vbn, **options):
        return self.command(RELEASE, host=host, vbn=vbn, **options)

    def query(self, block, **options):
        return self.command(QUERY, block=block, **options)

    def write(self, path, generator):
        with open(path, "w") as handle:
            handle.write(f"// Generated by {generator}, do not edit.\n")
            for step, argument, mask, data, expect in self.lines + [(STEP_END, 0, 0, 0, 0)]:
                word = step << 312 | argument << 256 | mask << 192 | data << 64 | expect
                handle.write(f"{word:080x}\n")


def error_of(result):
    return (result >> 12) & 0xF


# RUN SCRIPTS

# The interface leaves the walk-cache index open, so the load keys are chosen to
# put at most two keys in one set under each of these plausible index functions.
INDEX_FUNCTIONS = (
    lambda host, vbn: vbn & 0xFF,
    lambda host, vbn: (vbn >> 4) & 0xFF,
    lambda host, vbn: (vbn ^ host) & 0xFF,
    lambda host, vbn: (vbn ^ host << 5) & 0xFF,
    lambda host, vbn: (vbn ^ host << 4) & 0xFF,
    lambda host, vbn: (vbn ^ vbn >> 8) & 0xFF,
    lambda host, vbn: (vbn ^ vbn >> 4) & 0xFF,
    lambda host, vbn: (vbn ^ vbn >> 8 ^ host << 5) & 0xFF,
    lambda host, vbn: host << 5 | vbn & 0x1F,
    lambda host, vbn: (vbn ^ vbn >> 8 << 4) & 0xFF,
)


def load_keys(keys_per_host):
    """Returns, for each host, keys that spread over the walk-cache sets."""
    state = 0x2545F491
    fill = [{} for _ in INDEX_FUNCTIONS]
    keys = [[] for _ in range(HOSTS)]
    for host in range(HOSTS):
        while len(keys[host]) < keys_per_host:
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            vbn = state >> 8 & 0xFFF
            if vbn in keys[host]:
                continue
            sets = [function(host, vbn) for function in INDEX_FUNCTIONS]
            if any(fill[index].get(value, 0) >= 2 for index, value in enumerate(sets)):
                continue
            for index, value in enumerate(sets):
                fill[index][value] = fill[index].get(value, 0) + 1
            keys[host].append(vbn)
    return keys


def script_load(keys_per_host):
    """Maps the traffic keys of the load runs."""
    script = Script(Dcm())
    keys = load_keys(keys_per_host)
    for key in range(keys_per_host):
        for host in range(HOSTS):
            script.map(host, keys[host][key])
    script.add(STEP_DRAIN)
    return script


def script_miss():
    """Spreads keys over many leaves so that neither cache holds them: digits 1 to 6, 8 leaves, 2 blocks each.

    The bench requests each host's keys once, in mapping order. The leading digit changes
    fastest and the two blocks of one leaf are 48 requests apart, so the pointer cache holds
    no useful entry when a key comes round.
    """
    script = Script(Dcm())
    for digit3 in (0, 7):
        for digit2 in range(8):
            for digit1 in range(1, 7):
                for host in range(HOSTS):
                    script.map(host, digit1 << 8 | digit2 << 4 | digit3)
    script.add(STEP_DRAIN)
    return script


def script_commands():
    script = Script(Dcm())
    model = script.model

    # traffic keys: host h, VBN 0x010 + h, blocks 0 to 7
    for host in range(HOSTS):
        script.map(host, 0x010 + host)

    # every owner bit of every entry of ownership row 0: blocks 0 to 7 shared to all hosts
    for source in range(HOSTS):
        for target in range(HOSTS):
            if target != source:
                script.share(source, 0x010 + source, target, 0x0B0 + source, label=0x5A00 + source)
    for block in range(8):
        script.query(block)

    # one ownership row: blocks 8 to 15, one on each host
    for host in range(HOSTS):
        script.map(host, 0x020 + host)
    for block in range(8, 16):
        script.query(block)
    for host in range(HOSTS):
        script.release(host, 0x020 + host, held=True)
    for block in range(8, 16):
        script.query(block)
    script.acknowledge_held(0xFF)
    script.add(STEP_DRAIN)
    for host in range(HOSTS):
        script.map(host, 0x030 + host)
    for block in range(8, 17):
        script.query(block)
    script.add(STEP_MARK, 1)

    # share a private block and release it from the second member
    script.map(2, 0x040)
    block = model.walk(2, 0x040)
    script.share(2, 0x040, 5, 0x140, label=0x0123456789ABCDEF)
    script.query(block)
    script.share(5, 0x140, 6, 0x240, label=0xFFFF)
    script.query(block)
    script.release(5, 0x140)
    script.query(block)
    script.release(2, 0x040)
    script.share(6, 0x240, 7, 0x340)

    # three owners of one tracker entry acknowledge in the same cycle
    script.map(1, 0x045)
    script.share(1, 0x045, 3, 0x145)
    script.share(1, 0x045, 4, 0x245)
    script.release(1, 0x045, held=True)
    script.acknowledge_held(0x1A)
    script.add(STEP_DRAIN)

    # ALREADY_OWNER, and the error order of SHARE
    script.map(3, 0x050)
    script.share(3, 0x050, 4, 0x150)
    script.share(3, 0x050, 4, 0x151)
    script.share(4, 0x150, 3, 0x051)
    script.share(3, 0x050, 3, 0x052)
    script.share(3, 0x050, 4, 0x010 + 4)
    script.share(3, 0x050, 1, 0x010 + 1)
    script.map(3, 0x050)
    script.release(4, 0x150)
    script.query(model.block_used.index(False))
    script.share(3, 0x050, 4, 0x150)
    script.add(STEP_MARK, 2)

    # commands with translations running over them
    for round in range(4):
        for host in range(HOSTS):
            script.map(host, 0x060 + round)
        for host in range(HOSTS):
            script.share(host, 0x060 + round, (host + 1) % HOSTS, 0x070 + round)
        for host in range(0, HOSTS, 2):
            script.release(host, 0x060 + round)
    script.add(STEP_DRAIN)

    # release the eight-owner blocks of row 0, 64 invalidates
    for source in range(HOSTS):
        script.release(source, 0x010 + source, drain=False)
    script.add(STEP_DRAIN)
    for block in range(8):
        script.query(block)
    script.add(STEP_MARK, 3)
    return script


def script_release_reuse():
    script = Script(Dcm())
    model = script.model

    # walks from a stale pointer-cache hit while the nodes 8 and 9 of host 0 are
    # unlinked, freed and given to host 1
    script.map(0, 0x100)
    for key in range(32):
        for host in range(1, HOSTS):
            script.map(host, 0x400 + (key // 2) * 16 + (key % 2) * 8)
    script.add(STEP_MARK, 4)
    script.release(0, 0x100)
    script.map(1, 0x1F0)
    script.add(STEP_MARK, 5)

    for host in range(HOSTS):
        script.map(host, 0x010 + host)
    script.map(0, 0x700)
    script.add(STEP_MARK, 1)
    script.release(0, 0x700)
    script.add(STEP_DRAIN)
    script.map(5, 0x7A0)
    script.map(5, 0x700)
    script.add(STEP_MARK, 2)

    # back-to-back retirement, then MAPs at once
    for host in range(4):
        script.map(host, 0x120)
    first = model.walk(0, 0x120)
    for host in range(4):
        script.release(host, 0x120, held=True)
    script.acknowledge_held(0x0F)
    script.add(STEP_DRAIN)
    for host in range(4, 8):
        script.map(host, 0x130)
    for block in range(first, first + 4):
        script.query(block)
    script.add(STEP_MARK, 3)
    return script


def script_core_reset():
    """Two scripts, before and after the reset."""
    before = Script(Dcm())
    for host in range(HOSTS):
        before.map(host, 0x010 + host)
    for vbn in range(0x120, 0x131):
        before.map(0, vbn)
    before.map(3, 0x200)
    before.release(3, 0x200, held=True)
    before.add(STEP_MARK, 1)

    after = Script(Dcm())
    after.ident = 0x80
    for block in (0, 8, 9, 24):
        after.query(block)
    after.map(1, 0x125)
    # reused nodes full of valid entries, so that a pointer-cache entry kept over the
    # reset would lead to a block
    for host in range(HOSTS):
        for offset in range(64):
            after.map(host, 0x300 + offset)
    after.add(STEP_MARK, 2)
    after.map(3, 0x200)
    after.release(3, 0x200)
    after.add(STEP_DRAIN)
    after.add(STEP_CHECK_COUNTERS)
    return before, after


def script_table_nodes():
    """Pointer-cache entries over a core reset, then level-2 nodes freed by RELEASE, counted up to TABLE_FULL."""
    script = Script(Dcm())
    model = script.model
    for digit in range(12):
        script.map(1, digit << 8)
        script.map(1, digit << 8 | 1)

    # host 2: three VBNs in each of 16 leaves for the repeated pointer-cache fills,
    # and a second leaf under digits 0 to 7
    for digit in range(16):
        for low in range(3):
            script.map(2, digit << 8 | low)
    for digit in range(8):
        script.map(2, digit << 8 | 0x10)

    # host 1: a VBN under each of the 16 root digits, whose walks leave only host
    # 1's pointers in the cache before the reset
    for digit in range(16):
        script.map(1, digit << 8 | 2)
    script.add(STEP_MARK, 1)

    # host 2 takes nodes 8 and 9 first, so that every node number of host 1 moves
    # and a pointer-cache entry kept over the reset leads to another block, or to
    # an empty node
    model.core_reset()
    script.map(2, 0x000)
    for digit in range(16):
        script.map(1, digit << 8)
    script.add(STEP_MARK, 2)

    # each release empties a leaf and its level-2 node, and both must be freed
    for host in range(3, 8):
        script.map(host, 0x500)
        script.release(host, 0x500)
    assert model.free_nodes() == NODES - HOSTS - 34
    # a new leaf for each MAP until the table is full
    paths = [(host, index << 4 | 0xF) for host in (0, 2) for index in range(0x100)]
    for host, vbn in paths:
        error = error_of(script.map(host, vbn))
        if error == TABLE_FULL:
            break
    assert error == TABLE_FULL and model.free_nodes() == 0
    script.add(STEP_DRAIN)
    return script


def script_errors():
    script = Script(Dcm())
    model = script.model

    # a duplicate acknowledgment while its entry is in use again, one release at a time
    script.map(0, 0x0A1)
    script.map(1, 0x0A2)
    script.release(0, 0x0A1)
    script.release(1, 0x0A2, held=True)
    script.add(STEP_ACK_AGAIN, 0)
    script.acknowledge_held(0x02)
    script.add(STEP_DRAIN)
    script.map(0, 0x0A1)
    script.release(0, 0x0A1, held=True)
    script.add(STEP_ACK_AGAIN, 0)
    script.acknowledge_held(0x01)
    script.add(STEP_DRAIN)
    script.add(STEP_CHECK_COUNTERS)

    # acknowledgments that must be dropped
    script.map(0, 0x001)
    script.share(0, 0x001, 1, 0x001)
    script.map(2, 0x001)
    script.release(0, 0x001, held=True)
    script.release(2, 0x001, held=True)
    block = model.ownership.index(next(entry for entry in model.ownership if entry.releasing))
    script.share(1, 0x001, 3, 0x003)
    script.release(1, 0x001)
    script.release(0, 0x001)
    script.query(block)
    script.add(STEP_ACK_WRONG_GENERATION, 0)
    script.add(STEP_ACK_NOT_OWNER, 3)
    script.add(STEP_ACK_IDLE_ENTRY, 4)
    script.acknowledge_held(0x01)
    script.add(STEP_ACK_AGAIN, 0)
    script.acknowledge_held(0x06)
    script.add(STEP_DRAIN)
    script.add(STEP_ACK_AGAIN, 1)
    script.add(STEP_CHECK_COUNTERS)

    # ALREADY_OWNER, the source host as target included
    script.map(5, 0x005)
    script.share(5, 0x005, 5, 0x006)
    script.share(5, 0x005, 6, 0x006)
    script.share(6, 0x006, 5, 0x007)
    script.share(6, 0x006, 6, 0x007)

    # 33 releases of host 7 with slow acknowledgments, so the last waits for a tracker
    # entry, twice, so that every entry must come free again
    for round in range(2):
        for vbn in range(0xE00, 0xE21):
            script.map(7, vbn)
        script.add(STEP_MARK, 2)
        for vbn in range(0xE00, 0xE21):
            script.release(7, vbn, drain=False)
        script.add(STEP_DRAIN)
        script.add(STEP_MARK, 3)

    # release and share of unmapped VBNs
    script.release(0, 0x001)
    script.release(6, 0xFFF)
    script.share(6, 0xFFF, 0, 0x002)

    # table full with a sparse mapping: one block under every new leaf
    script.add(STEP_MARK, 1)
    vbn_of = {host: iter(digit1 << 8 | digit2 << 4 for digit2 in range(16) for digit1 in range(16))
              for host in range(HOSTS)}
    host = 0
    while True:
        vbn = next(vbn_of[host])
        result = script.map(host, vbn)
        if error_of(result) == TABLE_FULL:
            break
        host = (host + 1) % HOSTS
    script.map(host, vbn)
    script.map(0, 0x002)
    script.map(0, 0x000)
    script.share(0, 0x000, 1, 0xFFF)
    script.share(0, 0x000, 1, 0x00F)

    # shared tags run out: private blocks shared into a leaf that the target already has
    shares = 0
    for block in range(BLOCKS):
        entry = model.ownership[block]
        if not model.block_used[block] or entry.shared or shares > TAGS:
            continue
        (source_host, source_vbn), = entry.vbns.items()
        target_host = (source_host + 1) % HOSTS
        if model.walk(target_host, source_vbn) is None:
            continue
        if shares == TAGS:
            script.share(source_host, source_vbn, target_host, source_vbn)
        result = script.share(source_host, source_vbn, target_host, source_vbn | 0x9, label=block)
        shares += 1
    script.query(model.walk(0, 0x000))
    script.add(STEP_CHECK_COUNTERS)
    return script


def script_dense_map():
    script = Script(Dcm())
    for host in range(HOSTS):
        for vbn in range(512):
            script.map(host, 0x200 + vbn)
    script.add(STEP_MARK, 1)
    script.map(0, 0x200)
    script.map(0, 0x000)
    script.map(7, 0xFFF)
    script.query(4095)
    script.query(0)
    script.add(STEP_DRAIN)
    return script


def script_config():
    script = Script(Dcm())
    for host in range(HOSTS):
        for vbn in (0x100, 0x101, 0x1FF, 0x200, 0x0FF, 0x380):
            script.map(host, vbn)
    script.add(STEP_DRAIN)
    return script


def write_cases(directory):
    generator = "model/dcm_model.py cases"
    os.makedirs(directory, exist_ok=True)
    scripts = {
        "workload": script_load(4),
        "miss": script_miss(),
        "mixed_load": script_load(24),
        "commands": script_commands(),
        "release_reuse": script_release_reuse(),
        "errors": script_errors(),
        "dense_map": script_dense_map(),
        "config": script_config(),
        "table_nodes": script_table_nodes(),
    }
    before, after = script_core_reset()
    scripts["core_reset"] = before
    scripts["core_reset_after"] = after
    scripts["apb_reset"] = script_load(4)
    for name, script in scripts.items():
        script.write(os.path.join(directory, name + ".hex"), generator)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    cases = commands.add_parser("cases", help="write the bench's command scripts")
    cases.add_argument("directory", nargs="?", default="tests/cases")
    run = commands.add_parser("run", help="run commands from stdin and print the responses")
    run.add_argument("--ack", action="store_true", help="acknowledge every release at once")
    arguments = parser.parse_args()

    if arguments.action == "cases":
        write_cases(arguments.directory)
        return 0

    # one command a line: MAP h v | SHARE h v th tv [label] | RELEASE h v | QUERY b
    script = Script(Dcm())
    for line in sys.stdin:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        opcode = {"MAP": MAP, "SHARE": SHARE, "RELEASE": RELEASE, "QUERY": QUERY}[words[0].upper()]
        values = [int(word, 0) for word in words[1:]]
        if opcode == MAP:
            result = script.map(*values)
        elif opcode == SHARE:
            result = script.share(*values)
        elif opcode == RELEASE:
            result = script.release(*values, held=not arguments.ack)
            if isinstance(result, Release):
                result = response(RELEASE, result.ident, OK, result.block, result.owners)
        else:
            result = script.query(*values)
        print(f"{line.strip():32s} error {error_of(result)} block {(result >> 16) & 0xFFF:4d} "
              f"owners {(result >> 28) & 0xFF:02x} shared {(result >> 36) & 1} "
              f"releasing {(result >> 37) & 1} tag {(result >> 38) & 0x3F}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
