# ============================================================================
# test_model.py: reference model checks against hand-computed values
# ============================================================================

import itertools

import taranto_dsa_model as model


# Rounding and saturation

def test_round_half_to_even():
    assert model.rhe_shift(8, 4) == 0
    assert model.rhe_shift(24, 4) == 2
    assert model.rhe_shift(40, 4) == 2
    assert model.rhe_shift(9, 4) == 1
    assert model.rhe_shift(-8, 4) == 0
    assert model.rhe_shift(-24, 4) == -2
    assert model.rhe_shift(-25, 4) == -2
    assert model.rhe_shift(-9, 4) == -1


def test_output_scaling():
    # acc / 2 with ties to even
    assert model.output_value(1) == 0
    assert model.output_value(3) == 2
    assert model.output_value(5) == 2
    assert model.output_value(4) == 2
    assert model.output_value(-1) == 0
    assert model.output_value(-3) == -2
    assert model.output_value(-5) == -2
    assert model.output_value(-4) == -2
    assert model.output_value(2 * 8192) == 8192


def test_output_saturation():
    assert model.output_value(32767 * 2) == 32767
    assert model.output_value(32767 * 2 + 1) == 32767      # 32767.5 rounds to 32768, then saturates
    assert model.output_value(32766 * 2 + 1) == 32766
    assert model.output_value(65600) == 32767
    assert model.output_value(-32768 * 2 - 1) == -32768    # -32768.5 rounds to -32768
    assert model.output_value(-32768 * 2 - 2) == -32768
    assert model.output_value(-32769 * 2 - 1) == -32768    # -32769.5 rounds to -32770
    assert model.output_value((1 << 23) - 1) == 32767
    assert model.output_value(-(1 << 23)) == -32768


def test_output_ties_counted():
    stats = model.SampleStats()
    for acc in (1, 3, -1, -3, 32767 * 2 + 1, -32769 * 2 - 1):
        model.output_value(acc, stats)
    assert (stats.output_ties_even, stats.output_ties_odd) == (3, 3)
    assert (stats.saturated_high, stats.saturated_low) == (1, 1)


def test_corner_weight_ties():
    # 16 * 8 / 256 = 0.5 and 16 * 24 / 256 = 1.5
    assert model.corner_weight(16, 8) == 0
    assert model.corner_weight(16, 24) == 2
    assert model.corner_weight(255, 256) == 255
    assert model.corner_weight(128, 1) == 0
    assert model.corner_weight(128, 3) == 2


# Exp table and softmax

def test_exp_table():
    assert len(model.EXP_TABLE) == 128
    assert model.EXP_TABLE[0] == 65535
    assert model.EXP_TABLE[8] == 24109      # 65535 / e = 24108.8
    assert model.EXP_TABLE[16] == 8869      # 65535 / e^2 = 8869.2
    assert model.EXP_TABLE[127] == 0
    assert model.exp_entry(200) == 0


def test_softmax_equal_and_dominant():
    assert model.softmax([3] * 16) == [16] * 16
    # S = 65535, R = 65537, 65535 * 65537 / 2^24 = 255.99999994 rounds to 256, clamped
    assert model.softmax([127] + [-128] * 15) == [255] + [0] * 15


def test_softmax_two_equal():
    # S = 131070, R = 32768, w = 65535 * 32768 / 2^24 = 127.998
    weights = model.softmax([10, 10] + [-100] * 14)
    assert weights[:2] == [128, 128]
    assert weights[2:] == [0] * 14


# Projection

def _camera(row0, row1, row2):
    cfg = model.Config()
    cfg.width = [160, 80, 40, 20]
    cfg.height = [96, 48, 24, 12]
    cfg.matrix[0] = [list(row0), list(row1), list(row2)]
    return cfg


def test_w_threshold():
    cfg = _camera([0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 1, 0])
    assert not model.project_anchor(cfg, 0, 0, 0, 4096).wvalid
    assert model.project_anchor(cfg, 0, 0, 0, 4097).wvalid
    assert not model.project_anchor(cfg, 0, 0, 0, -5000).wvalid


def test_projection_exact():
    # W = 16384 gives R = 2^26, so u = floor(X / 1024) = x
    cfg = _camera([1024, 0, 0, 0], [0, 1024, 0, 0], [0, 0, 0, 64])
    anchor = model.project_anchor(cfg, 0, 2559, 1535, 0)
    assert (anchor.u, anchor.v, anchor.hit) == (2559, 1535, True)
    assert not model.project_anchor(cfg, 0, 2560, 0, 0).hit
    assert not model.project_anchor(cfg, 0, -1, 0, 0).hit
    assert model.project_anchor(cfg, 0, -1, 0, 0).u == -1


def test_projection_saturates():
    cfg = _camera([32767, 0, 0, 0], [-32768, 0, 0, 0], [0, 0, 0, 17])
    anchor = model.project_anchor(cfg, 0, 32767, 0, 0)
    assert anchor.u == 32767 and anchor.v == -32768


# Bank mapping

def test_corners_fall_in_four_columns():
    for slot, level, group in itertools.product(range(2), range(4), range(4)):
        for wx, wy in itertools.product(range(7), range(3)):
            corners = [(wx, wy), (wx + 1, wy), (wx, wy + 1), (wx + 1, wy + 1)]
            columns = {model.bank_location(0, slot, level, group, x, y)[1] for x, y in corners}
            assert columns == {0, 1, 2, 3}


def test_fill_beat_one_half_one_row():
    for slot, level, group, qy, qx in itertools.product(range(2), range(4), range(4), range(2), range(4)):
        locations = [model.bank_location(1, slot, level, group, 2 * qx + (w & 1), 2 * qy + (w >> 1))
                     for w in range(4)]
        assert [loc[1] for loc in locations] == [0, 1, 2, 3]
        assert len({(loc[0], loc[2]) for loc in locations}) == 1


def test_bank_mapping_is_one_to_one():
    seen = set()
    for buffer, slot, level, group, wx, wy in itertools.product(range(2), range(2), range(4), range(4),
                                                                range(8), range(4)):
        seen.add(model.bank_location(buffer, slot, level, group, wx, wy))
    assert len(seen) == 2048


# Framing

def test_framing_drops():
    ingest = model.Ingest()
    header = 0xA7 << 248
    beats = [header] + [0] * 20
    assert ingest.beat(0x11, True) is None                 # no start code, ends at its own q_last
    for i, beat in enumerate(beats[:5]):
        assert ingest.beat(beat, i == 4) is None           # q_last on beat 4
    for i, beat in enumerate(beats):
        result = ingest.beat(beat, i == 20)
    assert result == beats
    for beat in beats:
        assert ingest.beat(beat, False) is None            # beat 20 without q_last
    assert ingest.state == "discard"
    assert ingest.beat(header, True) is None
    assert ingest.state == "idle"


def test_framing_idle_after_early_last():
    ingest = model.Ingest()
    header = 0xA7 << 248
    beats = [header] + [1] * 20
    assert ingest.beat(header, True) is None               # q_last on the header itself
    assert ingest.state == "idle"
    for i, beat in enumerate(beats[:20]):
        assert ingest.beat(beat, i == 19) is None          # q_last on beat 19
    assert ingest.state == "idle"
    for i, beat in enumerate(beats):
        result = ingest.beat(beat, i == 20)                # next beat is a header at once
    assert result == beats
    assert ingest.beat(0x22, False) is None                # no start code
    assert ingest.beat(header, False) is None              # discarded, even with the start code
    assert ingest.state == "discard"
    assert ingest.beat(0x33, True) is None                 # a discarded q_last ends the discarding
    assert ingest.state == "idle"
    for i, beat in enumerate(beats):
        result = ingest.beat(beat, i == 20)
    assert result == beats


# Ring

def test_ring_register_reads():
    regs = model.RingRegisters()
    regs.copy_valid = True
    assert regs.read(model.ADDR_ID)[0] == 0x7D5A0101
    assert regs.read(model.ADDR_STATUS)[0] == 0x8
    regs.write(model.ADDR_LEVEL, 0xFFFFFFFF)
    assert regs.read(model.ADDR_LEVEL)[0] == 0xFFFF
    assert regs.read(model.ADDR_STATUS)[0] == 0xC
    regs.write(0x04C, 5)
    assert regs.read(0x04C)[0] == 0
    regs.write(model.ADDR_COMMIT, 1)
    regs.write(model.ADDR_LEVEL + 1, 7)
    assert regs.read(model.ADDR_STATUS)[0] == 0xB
    assert regs.read(model.ADDR_LEVEL + 1)[0] == 0


def _ring_outputs(items):
    node = model.RingNode(model.RingRegisters())
    for item in items:
        node.step(item)
    return node


def test_ring_hops():
    write = model.ring_header(model.ADDR_WINDOW_BASE, True, hops=2, reserved=0x155)
    read = model.ring_header(model.ADDR_ID, False, hops=1)
    done = model.ring_header(model.ADDR_WINDOW_BASE, True, hops=0, done=True)
    done_far = model.ring_header(model.ADDR_WINDOW_BASE, True, hops=7, done=True)
    items = []
    for header, data in ((write, 0x1111), (read, 0x2222), (done, 0x3333), (done_far, 0x4444)):
        items += [model.RingCycle(True, header), model.RingCycle(True, data), model.RingCycle(False, 0)]
    node = _ring_outputs(items)
    assert node.expectation(3).word == write - (1 << 24)
    assert node.expectation(3).word >> 24 == 1
    assert node.expectation(4).word == 0x1111
    assert node.expectation(6).word == model.ring_header(model.ADDR_ID, False, hops=0)
    assert node.expectation(7).word == 0x2222
    assert node.expectation(9).word == done
    assert node.expectation(12).word == done_far
    assert node.regs.config_value(model.ADDR_WINDOW_BASE) == 0
    assert not node.regs.written


def test_ring_hops_zero_executes():
    write = model.ring_header(model.ADDR_LEVEL + 1, True, hops=0)
    read = model.ring_header(model.ADDR_LEVEL + 1, False, hops=0)
    items = [model.RingCycle(True, write), model.RingCycle(True, 0x1234ABCD), model.RingCycle(False, 0),
             model.RingCycle(True, read), model.RingCycle(True, 0x5555), model.RingCycle(False, 0)]
    node = _ring_outputs(items)
    assert node.expectation(3).word == write | model.DONE_BIT
    assert node.expectation(4).word == 0x1234ABCD
    assert node.expectation(6).word == read | model.DONE_BIT
    assert node.expectation(7).word == 0xABCD


def test_ring_incomplete_packet_dropped():
    node = model.RingNode(model.RingRegisters())
    write = model.ring_header(model.ADDR_WINDOW_BASE, True)
    items = [model.RingCycle(True, write), model.RingCycle(True, 5), model.RingCycle(True, 6),
             model.RingCycle(False, 0), model.RingCycle(True, write), model.RingCycle(True, 9),
             model.RingCycle(False, 0)]
    for item in items:
        node.step(item)
    assert node.regs.config_value(model.ADDR_WINDOW_BASE) == 9
    assert not node.expectation(3).valid
    assert node.expectation(7).word == write | model.DONE_BIT
    assert node.expectation(8).word == 9



# Packet-dropped flag

def _idle(count=1):
    return [model.RingCycle(False, 0)] * count


def _run(*words):
    return [model.RingCycle(True, word) for word in words] + _idle()


def _packet(header, data):
    return _run(header, data)


def _status_read(node, items):
    """Read STATUS after the items; returns the expected read value and its mask."""
    start = node.cycle + len(items)
    for item in items + _packet(model.ring_header(model.ADDR_STATUS, False), 0x10):
        node.step(item)
    expected = node.expectation(start + 1 + model.RING_LATENCY)
    assert expected.valid
    return expected.word & expected.mask, expected.mask


def _flag(node, items=()):
    value, mask = _status_read(node, list(items))
    assert mask & model.STATUS_PACKET_DROPPED
    return bool(value & model.STATUS_PACKET_DROPPED)


def test_id_metal_revision():
    assert model.RingRegisters().read(model.ADDR_ID) == (0x7D5A0101, 0xFFFFFFFF)


def test_whole_packets_leave_flag_clear():
    node = model.RingNode(model.RingRegisters())
    items = _idle(2)
    items += _packet(model.ring_header(model.ADDR_LEVEL, True), 5)
    items += _packet(model.ring_header(model.ADDR_ID, False, hops=3), 0)
    items += _packet(model.ring_header(model.ADDR_ID, True, done=True), 0)
    assert not _flag(node, items)


def test_runs_of_one_three_four_set_flag():
    write_base = model.ring_header(model.ADDR_WINDOW_BASE, True)
    for length in (1, 3, 4):
        node = model.RingNode(model.RingRegisters())
        assert _flag(node, _idle(2) + _run(*[write_base] + [0x1234] * (length - 1)))
        assert node.regs.config_value(model.ADDR_WINDOW_BASE) == 0
        assert not any(node.expectation(t).valid for t in range(2, 2 + length + model.RING_LATENCY))


def test_any_header_sets_flag():
    headers = [model.ring_header(model.ADDR_STATUS, False, hops=7),
               model.ring_header(model.ADDR_ID, True, done=True),
               model.ring_header(model.ADDR_COMMIT, True, hops=0xFF, done=True),
               model.ring_header(0xFFF, False, reserved=0x3FF),
               0xFFFFFFFF, 0]
    for header in headers:
        node = model.RingNode(model.RingRegisters())
        assert _flag(node, _idle(2) + _run(header, header, header))


def test_flag_sticky_and_read_does_not_clear():
    node = model.RingNode(model.RingRegisters())
    assert _flag(node, _idle(2) + _run(0))
    assert _flag(node)
    assert _flag(node, _packet(model.ring_header(model.ADDR_LEVEL, True), 3))
    assert _flag(node)


def test_flag_write_one_to_clear():
    node = model.RingNode(model.RingRegisters())
    write_status = model.ring_header(model.ADDR_STATUS, True)
    assert _flag(node, _idle(2) + _run(1, 2, 3, 4))
    for data in (0x0, 0x2, 0x8, 0xFFFFFFEF):
        assert _flag(node, _packet(write_status, data))
    assert not _flag(node, _packet(write_status, 0x10))
    assert _flag(node, _run(write_status))
    node.regs.dropped = True
    assert not _flag(node, _packet(write_status, 0x12))
    assert not node.regs.dropped


def test_flag_clear_on_other_address_ignored():
    node = model.RingNode(model.RingRegisters())
    assert _flag(node, _idle(2) + _run(9))
    for addr in (model.ADDR_ID, model.ADDR_COMMIT, 0x011, 0x101):
        assert _flag(node, _packet(model.ring_header(addr, True), 0x10))
    assert _flag(node, _packet(model.ring_header(model.ADDR_STATUS, True, hops=1), 0x10))
    assert _flag(node, _packet(model.ring_header(model.ADDR_STATUS, True, done=True), 0x10))


def test_drop_right_after_clearing_write():
    node = model.RingNode(model.RingRegisters())
    write_status = model.ring_header(model.ADDR_STATUS, True)
    assert _flag(node, _idle(2) + _run(7))
    assert _flag(node, _packet(write_status, 0x10) + _run(write_status))


def test_clearing_write_inside_dropped_run():
    node = model.RingNode(model.RingRegisters())
    write_status = model.ring_header(model.ADDR_STATUS, True)
    assert _flag(node, _idle(2) + _run(write_status, 0x10, 0x10))
    assert not _flag(node, _packet(write_status, 0x10))
    assert _flag(node, _run(write_status, 0x10, 0x10))


def test_drop_wins_over_clear_in_one_cycle():
    regs = model.RingRegisters()
    regs.update(write=(model.ADDR_STATUS, 0x10), drop=True)
    assert regs.packet_dropped
    regs.update(write=(model.ADDR_STATUS, 0x10))
    assert not regs.packet_dropped


def test_ring_reset_clears_flag():
    node = model.RingNode(model.RingRegisters())
    assert _flag(node, _idle(2) + _run(1, 2, 3))
    reset = [model.RingCycle(False, 0, rst_n=False)] * 4
    assert not _flag(node, reset + _idle(4))


def test_ignored_words_leave_flag_clear():
    read_id = model.ring_header(model.ADDR_ID, False)
    node = model.RingNode(model.RingRegisters())
    during = [model.RingCycle(i % 3 != 2, read_id, rst_n=False) for i in range(6)]
    assert not _flag(node, _idle(2) + during + _idle(4))
    straddle = [model.RingCycle(True, read_id, rst_n=False)] * 4 + [model.RingCycle(True, read_id)] * 5
    assert not _flag(node, straddle + _idle(2))
    after = [model.RingCycle(False, 0, rst_n=False)] * 4 + _idle(1) + [model.RingCycle(True, read_id)] * 3
    assert not _flag(node, after + _idle(2))
    assert _flag(node, _run(read_id))


# Window buffer ordering

def _query(buffer, load, last_use):
    return model.Query(0, 0, [0] * 4, buffer, load, last_use, [(0, 0)] * 128, [0] * 128)


def test_release_empties_buffer():
    states = model.BufferStates()
    assert states.descriptor(0, 3, False)
    states.complete()
    assert states.can_sample(0, 3)
    states.finished(0, True)
    assert not states.can_sample(0, 3)                     # a later query on load 3 waits
    queries = [_query(0, 3, True), _query(0, 3, True)]
    assert model.stream_progress(queries, [("desc", 0, 3, False), ("last",)]) == (1, 2)
    events = [("desc", 0, 3, False), ("last",), ("desc", 0, 3, False), ("last",)]
    assert model.stream_progress(queries, events) == (2, 4)


def test_descriptor_held_until_release():
    states = model.BufferStates()
    assert states.descriptor(1, 5, True)
    assert not states.descriptor(1, 6, False)
    states.finished(1, False)
    assert not states.descriptor(1, 6, False)
    states.finished(1, True)
    assert states.descriptor(1, 6, False)


def test_abandoned_load():
    states = model.BufferStates()
    assert states.descriptor(1, 4, False)
    assert states.descriptor(0, 2, False)                  # abandons load 4 of buffer 1
    assert states.released[1] and states.held[1] is None
    assert states.descriptor(1, 4, False)                  # also abandons load 2 of buffer 0
    assert states.released[0]
    states.complete()
    assert states.can_sample(1, 4) and not states.can_sample(0, 2)
    queries = [_query(1, 4, True)]
    events = [("desc", 1, 4, False), ("desc", 1, 4, False), ("last",)]
    assert model.stream_progress(queries, events) == (1, 3)


def test_fill_ingest_abandons():
    fill = model.FillIngest()
    slot = model.Slot(2, True, [0] * 4, [0] * 4)
    empty = model.Slot(0, False, [0] * 4, [0] * 4)
    addr, data = model.Descriptor(1, 4, [slot, empty]).beat()
    fill.beat(1, 0, addr, data, 0, 0)
    fill.beat(0, 0, model.data_address(1, 0, 0, 0, 0, 0), 7, 0, 0)
    addr, data = model.Descriptor(0, 2, [slot, empty]).beat()
    fill.beat(1, 0, addr, data, 0, 0)
    assert fill.abandoned == [(1, 4)]
    assert not any(key[2] >> 7 == 1 for key in fill.banks.words)
    window = fill.beat(0, 1, model.data_address(0, 0, 0, 0, 0, 0), 9, 0, 0)
    assert (window.buffer, window.load) == (0, 2)
    assert [(w.buffer, w.load) for w in fill.completed] == [(0, 2)]


def test_naming_order():
    queries = [_query(0, 1, False), _query(1, 1, True), _query(0, 1, True), _query(0, 2, True),
               _query(1, 1, True)]
    assert model.naming_order(queries) == [(0, 1), (1, 1), (0, 2), (1, 1)]
    # loads sent in another order deadlock
    events = [("desc", 0, 1, True), ("desc", 0, 2, True), ("desc", 1, 1, True), ("desc", 1, 1, True)]
    assert model.stream_progress(queries, events) == (1, 1)
    events = [("desc", 0, 1, True), ("desc", 1, 1, True), ("desc", 0, 2, True), ("desc", 1, 1, True)]
    assert model.stream_progress(queries, events) == (5, 4)


# Bank parity derivative

def _parity_load(inject, buffer=0, origin=(10, 5)):
    """A complete load of slot 0 on camera 0, every word planted with the given mask."""
    fill = model.FillIngest()
    slot = model.Slot(0, True, [origin[0]] * 4, [origin[1]] * 4)
    empty = model.Slot(0, False, [0] * 4, [0] * 4)
    addr, data = model.Descriptor(buffer, 1, [slot, empty]).beat()
    fill.beat(1, 0, addr, data, 0, 0, inject)
    beats = [model.data_address(buffer, 0, level, group, qy, qx)
             for level, group, qy, qx in itertools.product(range(4), range(4), range(2), range(4))]
    window = None
    for i, beat in enumerate(beats):
        window = fill.beat(0, int(i == len(beats) - 1), beat, 0x0102030405060708 * (i + 1), 0, 0, 0xF)
    return window


def _parity_query(points):
    """Query on the exact camera (u = ref_x, v = ref_y) with the given points in 1/16 pixel
    at level 0; every other point lies left of the image."""
    offsets = [(-3000, 0)] * model.SAMPLES
    for p, (px, py) in points.items():
        offsets[p] = (px, py)
    return model.Query(0, 0, [0] * 4, 0, 1, True, offsets, [0] * model.SAMPLES)


def _exact_config():
    return _camera([1024, 0, 0, 0], [0, 1024, 0, 0], [0, 0, 0, 64])


def test_parity_id_and_registers():
    grade = model.RingRegisters()
    regs = model.RingRegisters(parity=True)
    assert grade.read(model.ADDR_ID)[0] == 0x7D5A0101
    assert regs.read(model.ADDR_ID)[0] == 0x7D5A0201
    for addr in (model.ADDR_PARITY_INJECT, model.ADDR_PARITY_COUNT, model.ADDR_PARITY_FIRST):
        grade.write(addr, 0xFFFFFFFF)
        assert grade.read(addr) == (0, 0xFFFFFFFF)
    assert not grade.written
    regs.write(model.ADDR_PARITY_INJECT, 0xFFFFFFF6)
    assert regs.read(model.ADDR_PARITY_INJECT) == (6, 0xFFFFFFFF)
    assert regs.written
    regs.write(model.ADDR_PARITY_COUNT, 7)
    regs.write(model.ADDR_PARITY_FIRST, 7)
    assert regs.read(model.ADDR_PARITY_COUNT) == (0, 0xFFFFFFFF)
    assert regs.read(model.ADDR_PARITY_FIRST) == (0, 0xFFFFFFFF)
    assert regs.read(model.ADDR_STATUS)[0] & model.STATUS_PARITY == 0


def test_parity_inject_is_committed():
    regs = model.RingRegisters(parity=True)
    regs.write(model.ADDR_PARITY_INJECT, 0x9)
    regs.write(model.ADDR_COMMIT, 1)
    regs.write(model.ADDR_PARITY_INJECT, 0x3)              # dropped while the commit is pending
    assert regs.dropped and regs.read(model.ADDR_PARITY_INJECT)[0] == 0x9
    assert regs.commit_done().inject == 0x9
    cfg = model.Config(inject=0x9)
    assert cfg.registers(parity=True)[model.ADDR_PARITY_INJECT] == 0x9
    assert model.ADDR_PARITY_INJECT not in cfg.registers()
    assert model.Config.from_registers(cfg.registers(parity=True)).inject == 0x9


def test_parity_mask_taken_at_descriptor():
    # the mask passed with the data beats, as after a commit in mid-load, is not used
    window = _parity_load(0x5)
    assert len(window.planted) == 512
    assert set(window.planted.values()) == {0x5}
    assert set(_parity_load(0).planted.values()) == {0}


def test_parity_reads_in_sampling_order():
    cfg = _exact_config()
    window = _parity_load(0x5)
    # head 0, level 0, point 0 at pixel (12.25, 6.5): window corners (2, 1), (3, 1), (2, 2), (3, 2)
    query = _parity_query({0: (16 * 12 + 4, 16 * 6 + 8)})
    ports = model.planted_reads(cfg, query, window, 3)
    assert ports[1] == []
    # banks 5, 7, 0, 2 for the corners; row {b, s, l, g, wx[2], wx[1]} = 4g + 1
    expected = [model.ParityRead(3, 0, bank, 4 * group + 1, 0x5) for group in range(4) for bank in (0, 2, 5, 7)]
    assert ports[0] == expected
    assert expected[0].record() == 0x0003_5001


def test_parity_reads_per_port_and_edge():
    cfg = _exact_config()
    window = _parity_load(0x2)
    # head 1 (port 1) at level 0 point 1, and head 2 (port 0) at level 1 point 0 on the window's
    # right edge, where two corners lie in it
    query = _parity_query({16 + 1: (16 * 11 + 3, 16 * 5 + 3), 32 + 4: (16 * 2 * 17 + 8, 16 * 2 * 6 + 8)})
    ports = model.planted_reads(cfg, query, window, 0)
    assert len(ports[1]) == 16 and {r.port for r in ports[1]} == {1}
    assert len(ports[0]) == 8 and {r.port for r in ports[0]} == {0}
    assert all(r.row >> 4 == 1 for r in ports[0])        # level 1
    assert model.planted_reads(cfg, query, _parity_load(0), 0) == [[], []]


def test_parity_one_port_reads_every_column():
    cfg = _exact_config()
    window = _parity_load(0x2)
    # head 2 (port 0) at level 0 point 3 and pixel (14.5, 7.75): all four corners in the window
    query = _parity_query({32 + 3: (16 * 14 + 8, 16 * 7 + 12)})
    ports = model.planted_reads(cfg, query, window, 6)
    assert ports[1] == []
    assert sorted({r.bank // 2 for r in ports[0]}) == [0, 1, 2, 3]
    assert len(ports[0]) == 16 and {r.groups for r in ports[0]} == {0x2}
    states = model.after_ports(model.ParityState(), ports)
    assert len(states) == 1
    assert states[0].registers() == (model.STATUS_PARITY, 16, ports[0][0].record())


def test_parity_count_saturates():
    state = model.ParityState()
    reads = [model.ParityRead(1, 0, i % 8, i % 256, 0x1) for i in range(300)]
    state.take(reads[:254])
    assert state.registers() == (model.STATUS_PARITY, 254, reads[0].record())
    state.take(reads[254:])
    assert state.registers() == (model.STATUS_PARITY, 255, reads[0].record())


def test_parity_record_within_one_edge():
    state = model.ParityState()
    reads = [model.ParityRead(0, 1, 1, 9, 0x1), model.ParityRead(0, 0, 6, 9, 0x2), model.ParityRead(0, 0, 3, 9, 0x4)]
    state.edge(reads)
    assert state.count == 3 and state.first == reads[2]
    state.edge([model.ParityRead(0, 0, 0, 0, 0xF)])
    assert state.count == 4 and state.first == reads[2]


def test_parity_clear_meets_reads():
    state = model.ParityState()
    state.take([model.ParityRead(0, 0, 1, 1, 0x1)])
    late = [model.ParityRead(1, 1, 4, 7, 0x8), model.ParityRead(1, 1, 2, 7, 0x8)]
    state.edge(late, clear=True)
    assert state.registers() == (model.STATUS_PARITY, 2, late[1].record())
    state.edge(clear=True)
    assert state.registers() == (0, 0, 0)


def test_parity_after_clear_is_a_suffix():
    reads = [model.ParityRead(2, 0, i % 8, i, 0x3) for i in range(300)]
    states = model.after_clear(reads)
    assert len(states) == 301
    assert states[0].registers() == (model.STATUS_PARITY, 255, reads[0].record())
    assert states[100].registers() == (model.STATUS_PARITY, 200, reads[100].record())
    assert states[300].registers() == (0, 0, 0)


def test_parity_two_ports_leave_the_record_open():
    ports = [[model.ParityRead(5, 0, 2, 3, 0x1)] * 3, [model.ParityRead(5, 1, 6, 3, 0x1)] * 4]
    states = model.after_ports(model.ParityState(), ports)
    assert [s.count for s in states] == [7, 7]
    assert {s.first.port for s in states} == {0, 1}
    kept = model.ParityState()
    kept.take([model.ParityRead(4, 1, 0, 0, 0x8)])
    states = model.after_ports(kept, ports)
    assert len(states) == 1 and states[0].count == 8 and states[0].first.query == 4
    assert model.after_ports(kept, [[], []]) == [kept]


def test_parity_query_number_wraps():
    assert model.ParityRead(65536 + 7, 1, 7, 255, 0xF).record() == 0x0007_FFFF


def test_parity_snapshot_and_clearing_write():
    regs = model.RingRegisters(parity=True)
    regs.errors.take([model.ParityRead(9, 1, 3, 17, 0x6)])
    regs.errors_changed()
    assert regs.read(model.ADDR_PARITY_COUNT)[1] == 0          # not yet seen by the ring
    assert regs.read(model.ADDR_STATUS)[1] & model.STATUS_PARITY == 0
    regs.settle()
    assert regs.read(model.ADDR_STATUS)[0] & model.STATUS_PARITY
    assert regs.read(model.ADDR_PARITY_COUNT) == (1, 0xFFFFFFFF)
    assert regs.read(model.ADDR_PARITY_FIRST) == (0x0009_6B11, 0xFFFFFFFF)
    regs.write(model.ADDR_STATUS, 0xFFFFFFDF)                   # bit 5 clear: no clear
    assert regs.errors.count == 1
    regs.write(model.ADDR_STATUS, model.STATUS_PARITY)
    assert regs.errors.is_clear() and regs.view is None
    regs.settle()
    regs.write(model.ADDR_STATUS, model.STATUS_PARITY)          # a clear of a clear state
    assert regs.read(model.ADDR_PARITY_COUNT) == (0, 0xFFFFFFFF)


def test_parity_ring_reset():
    regs = model.RingRegisters(parity=True)
    regs.write(model.ADDR_PARITY_INJECT, 0xC)
    regs.write(model.ADDR_COMMIT, 1)
    copy = regs.commit_done()
    regs.errors.take([model.ParityRead(0, 0, 0, 0, 0xC)])
    regs.settle()
    regs.reset()
    assert regs.read(model.ADDR_PARITY_INJECT)[0] == 0
    assert copy.inject == 0xC                                   # the compute copy goes on planting
    assert regs.errors.count == 1 and regs.view is None
    regs.settle()
    assert regs.read(model.ADDR_PARITY_COUNT)[0] == 1
    clear = model.RingRegisters(parity=True)
    clear.reset()
    assert clear.read(model.ADDR_PARITY_COUNT) == (0, 0xFFFFFFFF)
