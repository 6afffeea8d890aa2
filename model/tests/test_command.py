from aex_model.__main__ import main


def test_expect_prints_words_and_passes(tmp_path, capsys):
    history = tmp_path / "history.txt"
    history.write_text("# agent opcode word operand compare\n"
                       "0 fetch_add 5 3\n"
                       "1 swap 5 0x0800000001000000\n"
                       "2 cas 6 0x1000000001000000 0x8000000006000000\n")
    assert main(["expect", str(history)]) == 0
    output = capsys.readouterr().out
    assert "compare pass" in output
    assert "0x0800000001000000" in output


def test_expect_rejects_a_short_line(tmp_path):
    history = tmp_path / "history.txt"
    history.write_text("0 fetch_add\n")
    try:
        main(["expect", str(history)])
    except SystemExit as stop:
        assert "line 1" in str(stop)
    else:
        raise AssertionError("short line accepted")
