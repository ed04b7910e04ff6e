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
