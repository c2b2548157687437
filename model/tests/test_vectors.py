# Committed vector tests

import importlib.util
from pathlib import Path

import pytest

from lzdmodel import (Dictionary, Status, TokenWriter, decode_block, make_block, scan_tokens,
                      unpack_header)
from lzdmodel.vectors import (GENERATED_LINE, VectorError, format_case, format_dictionary,
                              parse_vectors, read_vectors)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
VECTOR_FILES = sorted(CASES.glob("*.vec"))


def load_script(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_generator():
    return load_script("gen_cases", ROOT / "model" / "gen_cases.py")


def cases_of(name):
    return parse_vectors((CASES / name).read_text())


def test_vector_files_exist():
    names = {path.name for path in VECTOR_FILES}
    assert {"malformed.vec", "precedence.vec", "compress_2to1.vec", "sizes.vec"} <= names
    assert (CASES / "summary.csv").read_text().startswith(GENERATED_LINE + "\n")


@pytest.mark.parametrize("path", VECTOR_FILES, ids=lambda path: path.name)
def test_vectors_decode_as_stated(path):
    cases = parse_vectors(path.read_text())
    assert cases
    for case in cases:
        result = decode_block(case.compressed, case.dictionary)
        assert int(result.status) == case.status, case.name
        header = unpack_header(case.compressed)
        assert (header.tag, header.length) == (case.tag, case.declared)
        if case.status == Status.GOOD:
            assert result.output == case.expected, case.name


def test_committed_size_budget():
    total = sum(path.stat().st_size for path in CASES.iterdir() if path.is_file())
    assert total < 4 * 1024 * 1024


def test_2to1_cases_really_compress():
    for name in ("compress_2to1.vec", "short_tokens.vec"):
        for case in cases_of(name):
            assert 2 * len(case.compressed) <= case.declared, case.name
    for case in cases_of("compress_3to1.vec"):
        assert 3 * len(case.compressed) <= case.declared, case.name


def test_block_sizes_present():
    sizes = {case.declared for case in cases_of("sizes.vec")}
    assert sizes == {1, 64, 4096, 65536}


def test_every_decoder_code_present():
    statuses = {case.status for case in cases_of("malformed.vec")}
    assert statuses == {Status.HEADER, Status.LENGTH, Status.OFFSET, Status.CRC}


def test_parser_rejects_bad_files():
    good = format_case("one", make_block(TokenWriter().last(b"A").getvalue(), tag=1))
    text = GENERATED_LINE + "\n" + good
    assert parse_vectors(text)[0].expected == b"\x41"
    broken = [
        good,
        text.replace("block 1 0 1 14", "block 1 0 1 15"),
        text.replace("d 41\n", ""),
        text.replace("d 41\n", "d 41\nd 42\n"),
        text.replace("end\n", ""),
        text + "garbage\n",
        text.replace("c ", "c zz"),
    ]
    for sample in broken:
        with pytest.raises((VectorError, ValueError)):
            parse_vectors(sample)


def test_check_sees_an_edited_file(tmp_path):
    generator = load_generator()
    first, second = tmp_path / "first", tmp_path / "second"
    for folder in (first, second):
        folder.mkdir()
        (folder / "a.vec").write_text(GENERATED_LINE + "\ncase x\n")
        (folder / "README.rst").write_text("readme\n")
    assert generator.compare(first, second) == []
    (second / "a.vec").write_text(GENERATED_LINE + "\ncase y\n")
    assert generator.compare(first, second)
    (second / "b.vec").write_text("extra\n")
    assert len(generator.compare(first, second)) == 2


def test_tags_are_unique_across_files():
    tags = [case.tag for path in VECTOR_FILES for case in parse_vectors(path.read_text())]
    assert len(tags) == len(set(tags))


# preset dictionary

DICTIONARY_FILES = ["dict_basic.vec", "dict_lengths.vec", "dict_after_long_block.vec",
                    "dict_header_errors.vec", "dict_reload.vec", "dict_resets.vec"]


def dictionary_sample():
    dictionary = Dictionary(b"0123456789abcdefghijklmnopqrstuvwxyz!", 0x2A, "sample")
    block = make_block(TokenWriter().token(b"Q", 38, 8).last(b"").getvalue(),
                       dictionary=dictionary, tag=3)
    text = (GENERATED_LINE + "\n" + format_dictionary(dictionary)
            + format_case("uses", block, dictionary)
            + format_case("absent", block, dictionary_line="none")
            + format_case("plain", make_block(TokenWriter().last(b"A").getvalue(), tag=4)))
    return dictionary, text


def test_dictionary_format_round_trip():
    dictionary, text = dictionary_sample()
    assert "dictionary sample 42 37\ny 303132" in text
    assert "case uses\ndict sample\nblock 3 0 9 " in text
    assert "case absent\ndict none\nblock 3 4 9 " in text
    dictionaries, cases = read_vectors(text)
    assert dictionaries == [dictionary]
    assert [(case.name, case.dictionary_name) for case in cases] == \
        [("uses", "sample"), ("absent", "none"), ("plain", None)]
    assert cases[0].dictionary == dictionary and cases[0].expected == b"Q01234567"
    assert cases[1].dictionary is None and cases[1].status == Status.HEADER
    assert cases[2].dictionary is None


def test_dictionary_format_rejects_bad_files():
    _, text = dictionary_sample()
    record_end = text.index("end\n") + 4
    broken = [
        text.replace("dictionary sample 42 37", "dictionary sample 42 38"),
        text.replace("dictionary sample 42 37", "dictionary sample 256 37"),
        text.replace("dictionary sample 42 37", "dictionary sample 0x2a 37"),
        text.replace("dictionary sample 42 37", "dictionary sample 42 0"),
        text.replace("dictionary sample 42 37", "dictionary sample 42"),
        text.replace("dictionary sample 42 37", "dictionary none 42 37"),
        text.replace("dict sample", "dict other"),
        text.replace("dict sample\nblock 3 0 9 17", "block 3 0 9 17\ndict sample"),
        text.replace("dict sample", "dict sample\ndict sample"),
        text.replace("case uses\n", "case uses\ny 00\n"),
        text.replace("case plain\n", "case plain\ndictionary late 1 1\ny 00\nend\n"),
        text.replace("y 303132", "y " + "00" * 33 + "303132"),
        GENERATED_LINE + "\n" + text[record_end:],
        text[:record_end] + text[len(GENERATED_LINE) + 1:],
        text[:record_end - 4],
        text.replace("y 3031", "y 3O31"),
        text.replace("y 3031", "y 3031 "),
    ]
    for sample in broken:
        assert sample != text
        with pytest.raises((VectorError, ValueError)):
            read_vectors(sample)


def test_dictionary_name_unique_over_files():
    dictionary, text = dictionary_sample()
    with pytest.raises(VectorError):
        read_vectors(text, {"sample": dictionary})
    assert read_vectors(text, {"other": dictionary})[0] == [dictionary]


def test_dictionary_names_unique_in_committed_files():
    known = {}
    for path in VECTOR_FILES:
        dictionaries, _ = read_vectors(path.read_text(), known)
        known.update((dictionary.name, dictionary) for dictionary in dictionaries)
    assert len(known) == 14
    # identifier 0 would meet malformed.vec's flag case, which expects no dictionary
    assert all(dictionary.identifier != 0 for dictionary in known.values())


def test_dictionary_files_present():
    names = {path.name for path in VECTOR_FILES}
    assert set(DICTIONARY_FILES) <= names


def dictionary_reads(case):
    written = 0
    reads = []
    for token in scan_tokens(case.compressed, case.dictionary):
        written += token.literals
        if token.offset > written:
            reads.append((written, token.offset, token.match_length))
        written += token.match_length
    return reads


def test_dict_basic_cases():
    dictionaries, cases = read_vectors((CASES / "dict_basic.vec").read_text())
    assert [(d.name, d.identifier, d.length) for d in dictionaries] == \
        [(f"basic_s{n}", 0x10 + n, 4096) for n in range(4)]
    for stream in range(4):
        own = [case for case in cases if case.name.startswith(f"s{stream}_")]
        assert 4 <= len(own) <= 6
        assert {case.dictionary_name for case in own} == {f"basic_s{stream}"}
        assert all(1024 <= case.declared <= 8192 for case in own)
        assert [case.status for case in own].count(Status.OFFSET) == 1
        good = [case for case in own if case.status == Status.GOOD]
        reads = [read for case in good for read in dictionary_reads(case)]
        parts = {(4096 - (offset - written)) // 512 for written, offset, _ in reads}
        assert parts == set(range(8))
        assert any(offset == written + 4096 for written, offset, _ in reads)
        assert any(offset - written < length for written, offset, length in reads)


def test_dict_basic_offset_block_fails_only_on_its_offset():
    _, cases = read_vectors((CASES / "dict_basic.vec").read_text())
    for case in cases:
        if case.status != Status.OFFSET:
            continue
        result = decode_block(case.compressed, case.dictionary)
        assert result.reason == "offset reaches past the written history"
        scan_offset_fault(case)


def scan_offset_fault(case):
    """Find an offset field of P + D + 1 whose repair to P + D makes the block GOOD."""
    result = decode_block(case.compressed, case.dictionary)
    for position in range(12, len(case.compressed) - 1):
        offset = int.from_bytes(case.compressed[position:position + 2], "little")
        if offset == result.written + case.dictionary.length + 1:
            trial = bytearray(case.compressed)
            trial[position:position + 2] = (offset - 1).to_bytes(2, "little")
            if decode_block(bytes(trial), case.dictionary).status is Status.GOOD:
                return position
    raise AssertionError(f"{case.name}: no offset field at P + D + 1")


def test_dict_lengths_cases():
    dictionaries, cases = read_vectors((CASES / "dict_lengths.vec").read_text())
    assert [(d.name, d.identifier, d.length) for d in dictionaries] == \
        [("len_1", 1, 1), ("len_8", 2, 8), ("len_4092", 3, 4092), ("len_4096", 4, 4096)]
    assert len(cases) == 4 * 63
    for case in cases:
        length = case.dictionary.length
        offset = int(case.name.split("_o")[1])
        assert case.name == f"d{length}_o{offset}"
        assert case.status == Status.GOOD and case.declared < 200
        first = scan_tokens(case.compressed, case.dictionary)[0]
        assert first.offset == offset
        assert first.literals == max(0, offset - length)


def test_dict_after_long_block_cases():
    _, cases = read_vectors((CASES / "dict_after_long_block.vec").read_text())
    assert [case.name for case in cases] == ["long_61448", "after_61448", "long_61440",
                                             "after_61440"]
    assert [case.declared for case in cases[::2]] == [61448, 61440]
    for case in cases:
        assert case.status == Status.GOOD
    for case in cases[1::2]:
        assert case.dictionary_name == "long_dict" and case.dictionary.length == 4096
        first = scan_tokens(case.compressed, case.dictionary)[0]
        assert (first.literals, first.offset) == (0, 4096)
    for case in cases[::2]:
        assert case.dictionary_name is None


def test_dict_header_errors_cases():
    _, cases = read_vectors((CASES / "dict_header_errors.vec").read_text())
    found = {case.name: (case.dictionary_name, case.status) for case in cases}
    assert found == {"no_dict": ("none", Status.HEADER),
                     "wrong_id": ("hdr_dict", Status.HEADER),
                     "byte3_no_flag": ("hdr_dict", Status.HEADER),
                     "good": ("hdr_dict", Status.GOOD)}
    headers = {case.name: unpack_header(case.compressed) for case in cases}
    assert (headers["no_dict"].flags, headers["no_dict"].reserved) == (1, 0x31)
    assert (headers["wrong_id"].flags, headers["wrong_id"].reserved) == (1, 0x32)
    assert (headers["byte3_no_flag"].flags, headers["byte3_no_flag"].reserved) == (0, 0x31)


def test_dict_reload_and_resets_cases():
    _, reload_cases = read_vectors((CASES / "dict_reload.vec").read_text())
    _, reset_cases = read_vectors((CASES / "dict_resets.vec").read_text())
    counts = {}
    for case in reload_cases + reset_cases:
        assert case.status == Status.GOOD
        label = case.name.rsplit("_", 1)[0]
        counts[label] = counts.get(label, 0) + 1
        if case.dictionary is not None:
            written, offset, length = dictionary_reads(case)[0]
            assert scan_tokens(case.compressed, case.dictionary)[0].offset == offset
            if label == "tail":
                assert offset - written == 16 and length >= 16
    assert counts == {"a": 8, "b": 4, "r": 12, "s": 4, "plain": 4, "tail": 4}


def test_prepare_carries_dictionaries(tmp_path):
    prepare = load_script("prepare", ROOT / "sim" / "tb" / "prepare.py")
    _, text = dictionary_sample()
    (tmp_path / "one.vec").write_text(text)
    (tmp_path / "two.vec").write_text(text.replace("sample", "second"))
    prepare.merge_vectors([tmp_path / "one.vec", tmp_path / "two.vec"], tmp_path / "all.vec")
    dictionaries, cases = read_vectors((tmp_path / "all.vec").read_text())
    assert [dictionary.name for dictionary in dictionaries] == ["sample", "second"]
    assert [(case.name, case.dictionary_name) for case in cases] == [
        ("one/uses", "sample"), ("one/absent", "none"), ("one/plain", None),
        ("two/uses", "second"), ("two/absent", "none"), ("two/plain", None)]
    (tmp_path / "two.vec").write_text(text)
    with pytest.raises(SystemExit):
        prepare.merge_vectors([tmp_path / "one.vec", tmp_path / "two.vec"], tmp_path / "x.vec")
