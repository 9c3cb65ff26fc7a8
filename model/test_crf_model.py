"""Reference model unit tests"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crf_model as m

ONE = 1 << 16


def test_memory_function():
    # 2654435761 is 0x9E3779B1
    assert m.mem_byte(0) == 0
    assert m.mem_byte(1) == 0x9E
    assert m.mem_byte(2) == 0x3C
    assert m.mem_byte(3) == 0xDA
    assert m.mem_byte((1 << 32) + 3) == 0xDA


def test_interpolation_rounds_half_up():
    frame = m.Frame(0, 16, 16, 48)

    # Whole pixel: red sample of (0, 0) is 0
    assert m.interpolate(frame, 0, 0)[0] == 0

    # wx = 1: 218 * 1 / 256 in Q8.4 is 13.625, rounded to 14
    assert m.interpolate(frame, 0x100, 0)[0] == 14

    # wx = 4: 218 * 4 / 256 in Q8.4 is exactly 54.5, rounded up to 55
    assert m.interpolate(frame, 0x400, 0)[0] == 55


def test_normalizer_ties_to_even():
    half = 0x2000
    assert m.normalize(16, 0, half) == 0
    assert m.normalize(48, 0, half) == 2
    assert m.normalize(40, 0, half) == 1
    assert m.normalize(0, 16, half) == 0
    assert m.normalize(0, 48, half) == -2
    assert m.normalize(2024, 0, 0x4000) == 126
    assert m.normalize(2040, 0, 0x4000) == 127


def test_normalizer_saturates():
    assert m.normalize(4080, 0, 0x7FFF) == 127
    assert m.normalize(4080, 0, 0x8000) == -128
    assert m.normalize(0, 4080, 0x4000) == -128
    assert m.normalize(4080, 0, -0x8000) == -128


def test_coordinate_saturates_and_clamps():
    # Origin 1900.0, step 100.0: sample 63 would wrap to 8.0
    assert m.source_position(1900 * ONE, 100 * ONE, 62) == 8100 * ONE
    assert m.source_position(1900 * ONE, 100 * ONE, 63) == m.COORD_MAX
    assert m.neighbourhood(m.COORD_MAX, 1920) == (1919, 1919, 255)

    # Origin 1900.5, step 1.0: sample 19 has x + 1 at 1920
    position = m.source_position(1900 * ONE + ONE // 2, ONE, 19)
    assert m.neighbourhood(position, 1920) == (1919, 1919, 128)
    assert m.neighbourhood(1079 * ONE, 1080) == (1079, 1079, 0)


def test_single_pixel_packet():
    # Red 158, green 60, blue 218 at byte addresses 1 to 3, less a mean of 128.0
    frame = m.Frame(1, 16, 16, 48, mean=(0x800, 0x800, 0x800))
    box = m.Box(0, 0, ONE, ONE, 1, 1)
    (packet,) = m.box_packets(frame, box, entry=5)
    assert [(beat.tkeep, beat.tdata) for beat in packet] == [(1, 30), (1, 0xBC), (1, 90)]
    assert [beat.tlast for beat in packet] == [False, False, True]
    assert [beat.tuser for beat in packet] == [5, 5 | 1 << 14, 5 | 2 << 14]


def test_packet_layout():
    frame = m.Frame(0x1000, 64, 32, 192)
    box = m.Box(ONE, 2 * ONE, ONE, ONE, 17, 3)
    packets = m.box_packets(frame, box, entry=2)
    assert len(packets) == 3
    assert m.box_beats(box) == 18
    last = packets[2]
    assert [beat.tkeep for beat in last] == [0xFFFF, 0x0001] * 3
    assert all(beat.tdata >> 8 == 0 for beat in last[1::2])
    assert [beat.tuser for beat in last] == [2 | 2 << 6 | plane << 14 for plane in (0, 0, 1, 1, 2, 2)]

    # Byte k of beat n holds output pixel 16 n + k
    pixels = m.box_pixels(frame, box)
    assert (last[2].tdata >> 8 * 3) & 0xFF == pixels[2][3][1] & 0xFF
    assert last[3].tdata & 0xFF == pixels[2][16][1] & 0xFF


def test_unsigned_bytes():
    assert [m.output_byte(r, True) for r in (-128, -1, 0, 1, 127)] == [0x00, 0x7F, 0x80, 0x81, 0xFF]
    assert [m.output_byte(r) for r in (-128, -1, 0, 127)] == [0x80, 0xFF, 0x00, 0x7F]


def test_unsigned_packet():
    # The single pixel of test_single_pixel_packet with its sign bits inverted, and 0x80 in bytes 1 to 15
    frame = m.Frame(1, 16, 16, 48, mean=(0x800, 0x800, 0x800), out_unsigned=True)
    (packet,) = m.box_packets(frame, m.Box(0, 0, ONE, ONE, 1, 1), entry=5)
    pads = int.from_bytes(bytes([0] + [0x80] * 15), "little")
    assert [(beat.tkeep, beat.tdata) for beat in packet] == \
        [(1, pads | 30 ^ 0x80), (1, pads | 0xBC ^ 0x80), (1, pads | 90 ^ 0x80)]

    # Kept bytes are the signed ones offset by 128, and pad bytes go from 0x00 to the zero point 0x80
    frame = m.Frame(0x1000, 64, 32, 192, scale=(0x7FFF, -0x8000, 0x4000))
    box = m.Box(ONE, 2 * ONE, ONE, ONE, 17, 3)
    signed = m.box_packets(frame, box)
    frame.out_unsigned = True
    offset = m.box_packets(frame, box)
    flip = int.from_bytes(bytes([0x80] * 16), "little")
    for row_signed, row_offset in zip(signed, offset):
        for beat_signed, beat_offset in zip(row_signed, row_offset):
            assert beat_offset.tkeep == beat_signed.tkeep
            assert beat_offset.tdata == beat_signed.tdata ^ flip
            assert (beat_offset.tlast, beat_offset.tuser) == (beat_signed.tlast, beat_signed.tuser)
    assert signed[0][1].tkeep == 1 and signed[0][1].tdata >> 8 == 0
    assert offset[0][1].tkeep == 1 and offset[0][1].tdata >> 8 == int.from_bytes(bytes([0x80] * 15), "little")


def test_pad_bytes():
    assert (m.pad_byte(), m.pad_byte(True)) == (0x00, 0x80)

    # Width 24: byte 7 of the second beat is the last sample and byte 8 the first pad byte
    frame = m.Frame(0x1000, 64, 32, 192, out_unsigned=True)
    (packet,) = m.box_packets(frame, m.Box(ONE, 2 * ONE, ONE // 2, ONE, 24, 1))
    assert [beat.tkeep for beat in packet] == [0xFFFF, 0x00FF] * 3
    for beat in packet[1::2]:
        assert beat.tdata >> 64 == int.from_bytes(bytes([0x80] * 8), "little")

    # Every last-beat width from 1 to 16 in both formats: pad bytes and only they carry the zero point
    for out_unsigned in (False, True):
        frame.out_unsigned = out_unsigned
        for width in range(1, 17):
            (packet,) = m.box_packets(frame, m.Box(0, 0, ONE, ONE, 16 + width, 1))
            for beat in packet[1::2]:
                assert beat.tkeep == (1 << width) - 1
                pads = [beat.tdata >> 8 * k & 0xFF for k in range(width, 16)]
                assert pads == [0x80 if out_unsigned else 0x00] * (16 - width)


def test_format_register():
    frame = m.Frame(0x1000, 64, 32, 192)
    assert all(address != m.FORMAT for address, _ in frame.registers(1))
    frame.out_unsigned = True
    assert frame.registers(1)[-1] == (m.FORMAT, 1)


def test_generated_case_reads_back():
    import gen_cases
    record = gen_cases.small()
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "small")
    frame, boxes = m.read_case(folder)
    assert (frame.base, frame.width, frame.height, frame.stride) == \
        (record["frame"].base, record["frame"].width, record["frame"].height, record["frame"].stride)
    assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in record["boxes"]]
    assert m.read_memh(os.path.join(folder, "frame.memh"))[5] == m.frame_beats(boxes)
    assert not frame.out_unsigned


def test_pad_width_cases_read_back():
    import gen_cases
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    unsigned, boxes = m.read_case(os.path.join(folder, "pad_widths"))
    signed, signed_boxes = m.read_case(os.path.join(folder, "pad_widths_signed"))
    assert unsigned.out_unsigned and not signed.out_unsigned
    assert [box.words() for box in boxes] == [box.words() for box in signed_boxes]
    assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in gen_cases.pad_widths()["boxes"]]


def test_unsigned_case_reads_back():
    import gen_cases
    record = gen_cases.unsigned()
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unsigned")
    frame, boxes = m.read_case(folder)
    assert record["frame"].out_unsigned and frame.out_unsigned
    assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in record["boxes"]]


if __name__ == "__main__":
    failures = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)
