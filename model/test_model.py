# ============================================================================
# test_model.py -- unit tests of the reference model arithmetic
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dsb_model import (Model, MODE_OFF, MODE_TRAINING, MODE_TRACKING,  # noqa: E402
                       config_word, decision, pilot_point, pilot_start, pilot_step,
                       saturate, saturate_soft, signed, symbol_fields, symbol_word)


def chip_word(i0, q0, i1, q1):
    return (i0 & 0xFF) | (q0 & 0xFF) << 8 | (i1 & 0xFF) << 16 | (q1 & 0xFF) << 24


class Arithmetic(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(saturate(40000, 16), 32767)
        self.assertEqual(saturate(-40000, 16), -32768)
        self.assertEqual(saturate(128, 8), 127)
        self.assertEqual(saturate(-129, 8), -128)
        self.assertEqual(saturate(-128, 8), -128)

    def test_soft_clamp(self):
        self.assertEqual(saturate_soft(128), 127)
        self.assertEqual(saturate_soft(127), 127)
        self.assertEqual(saturate_soft(-127), -127)
        self.assertEqual(saturate_soft(-128), -127)
        self.assertEqual(saturate_soft(-129), -127)
        self.assertEqual(saturate_soft(-2016), -127)

    def test_floor_shift(self):
        self.assertEqual(-1 >> 4, -1)
        self.assertEqual(-16 >> 4, -1)
        self.assertEqual(-17 >> 4, -2)
        self.assertEqual(15 >> 4, 0)

    def test_decision_at_zero(self):
        self.assertEqual(decision(0), 64)
        self.assertEqual(decision(-1), -64)
        self.assertEqual(decision(127), 64)

    def test_signed(self):
        self.assertEqual(signed(0x80, 8), -128)
        self.assertEqual(signed(0x7F, 8), 127)
        self.assertEqual(signed(0x1FF, 9), -1)

    def test_symbol_word(self):
        word = symbol_word(77, -3, 100, True, 0x1AF)
        self.assertEqual(word, 0xAF80 << 16 | 77 << 16 | 100 << 8 | 0xFD)
        fields = symbol_fields(word)
        self.assertEqual((fields["i"], fields["q"], fields["user"], fields["pilot"], fields["end"]),
                         (-3, 100, 77, 1, 0xAF))


class Pilot(unittest.TestCase):
    def test_first_values(self):
        state = pilot_start(0)
        sequence = []
        for _ in range(5):
            sequence.append(state)
            state = pilot_step(pilot_step(state))
        self.assertEqual(sequence, [0x080, 0x001, 0x004, 0x010, 0x042])
        self.assertEqual([pilot_point(value) for value in sequence],
                         [(64, 64), (-64, 64), (64, 64), (64, 64), (64, -64)])

    def test_user_seed(self):
        self.assertEqual(pilot_start(127), 0x0FF)
        state = pilot_start(127)
        self.assertEqual(pilot_step(state), 0x1FF)
        self.assertEqual(pilot_step(0x1FF), 0x1FE)

    def test_never_zero(self):
        for user in range(128):
            state = pilot_start(user)
            for _ in range(600):
                state = pilot_step(state)
                self.assertNotEqual(state, 0)


class Windows(unittest.TestCase):
    def test_reset_end_index(self):
        model = Model()
        model.config(config_word(9, mode=MODE_TRACKING))
        ends = []
        for _ in range(48):
            ends += [symbol_fields(word)["end"] for word in model.chip(0x01010101)]
        self.assertEqual(ends, [15, 31, 47])

    def config_lead_case(self, chips_before):
        model = Model()
        model.config(config_word(4, offset=11))
        model.config(config_word(5, offset=12))
        for _ in range(chips_before):
            model.chip(0)
        model.config(config_word(4, mode=MODE_TRACKING))
        model.config(config_word(5, mode=MODE_TRACKING))
        ends = []
        for _ in range(61 - chips_before):
            ends += [(symbol_fields(word)["user"], symbol_fields(word)["end"]) for word in model.chip(0)]
        return ends

    def test_config_lead_rule(self):
        # windows of user 4 end at 26, 42, 58 and of user 5 at 27, 43, 59
        self.assertEqual(self.config_lead_case(27), [(4, 42), (5, 43), (4, 58), (5, 59)])
        self.assertEqual(self.config_lead_case(28), [(5, 43), (4, 58), (5, 59)])
        self.assertEqual(self.config_lead_case(43), [(4, 58), (5, 59)])
        self.assertEqual(self.config_lead_case(44), [(5, 59)])

    def test_mode_off_late(self):
        model = Model()
        model.config(config_word(4, mode=MODE_TRACKING))
        for _ in range(15):
            model.chip(0)
        model.config(config_word(4, mode=MODE_OFF))
        self.assertEqual(len(model.chip(0)), 1)

    def test_offset_plus_16_rule(self):
        model = Model()
        model.config(config_word(2, offset=15))
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 30)
        for _ in range(30):
            model.chip(0)
        self.assertEqual(model.users[2].next_end, 46)
        # step -15 at chip 31 lands at 31, less than 15 chips ahead
        model.config(config_word(2, offset=0))
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 47)
        self.assertTrue(model.users[2].zero_error)
        model.config(config_word(2, offset=2))
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 49)
        model.config(config_word(2, offset=1))
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 48)
        # window 48 is final from chip 33 on, so the step waits for it
        model.config(config_word(2, offset=0))
        for _ in range(14):
            model.chip(0)
        self.assertEqual(model.users[2].next_end, 48)
        model.chip(0)
        self.assertEqual(model.chip_count, 49)
        self.assertEqual(model.users[2].next_end, 63)
        # step +1 at chip 49 finds window 63 final, and waits until chip 63
        model.config(config_word(2, offset=1))
        for _ in range(14):
            model.chip(0)
        self.assertEqual(model.users[2].next_end, 63)
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 80)
        # step -1 at chip 64 lands at 79, exactly 15 chips ahead
        model.config(config_word(2, offset=0))
        model.chip(0)
        self.assertEqual(model.users[2].next_end, 79)

    def test_first_window_after_reset(self):
        # offset 5 would end a window at chip 4, which reaches back before chip 0
        model = Model()
        model.config(config_word(6, mode=MODE_TRACKING, offset=5))
        ends = []
        for _ in range(40):
            ends += [symbol_fields(word)["end"] for word in model.chip(0x01010101)]
        self.assertEqual(ends, [20, 36])

    def test_offset_after_bist(self):
        model = Model()
        model.config(config_word(6, mode=MODE_TRACKING, offset=9))
        for _ in range(30):
            model.chip(0)
        self.assertEqual(model.users[6].next_end, 40)
        model.bist()
        # the step is taken from offset 0 and end index 15
        model.config(config_word(6, mode=MODE_TRACKING, offset=4))
        model.chip(0)
        self.assertEqual((model.users[6].offset, model.users[6].next_end), (4, 19))

    def test_window_across_wrap(self):
        model = Model()
        words = [chip_word(index % 100, 1, 2, 3) for index in range(256)]
        model.config(config_word(8, mode=MODE_TRACKING, offset=3))
        symbols = []
        for index in range(260):
            symbols += [symbol_fields(word) for word in model.chip(words[index % 256])]
        self.assertEqual(symbols[-1]["end"], 2)
        self.assertEqual(model.window(258)[-2:], [(2, 1), (2, 3)])

    def test_same_offset_keeps_window(self):
        model = Model()
        model.config(config_word(3, mode=MODE_TRACKING, offset=4))
        for _ in range(34):
            model.chip(0)
        self.assertEqual(model.users[3].next_end, 35)
        model.config(config_word(3, offset=4))
        self.assertEqual(model.chip(0), [])
        self.assertEqual(model.users[3].next_end, 35)
        self.assertEqual(len(model.chip(0)), 1)

    def test_last_write_wins(self):
        model = Model()
        model.config(config_word(7, offset=15))
        model.config(config_word(7, offset=0))
        model.chip(0)
        self.assertEqual(model.users[7].next_end, 15)

    def test_user_limit(self):
        model = Model(lanes=1)
        model.config(config_word(64, mode=MODE_TRACKING))
        model.config(config_word(63, mode=MODE_TRACKING))
        self.assertEqual(model.cfg_drops, 1)
        for _ in range(16):
            model.chip(0)
        self.assertEqual(model.users[64].mode, MODE_OFF)
        self.assertEqual(model.users[63].mode, MODE_TRACKING)


class Jobs(unittest.TestCase):
    def run_user(self, user, mode, step, chips):
        model = Model()
        model.config(config_word(user, mode=mode, step=step))
        words = []
        for word in chips:
            words += model.chip(word)
        return model, [symbol_fields(word) for word in words]

    def test_fresh_first_symbol(self):
        _, symbols = self.run_user(3, MODE_TRACKING, 4, [chip_word(100, -50, 20, 7)] * 32)
        self.assertEqual((symbols[0]["i"], symbols[0]["q"], symbols[0]["pilot"]), (0, 0, 0))

    def test_training_pilot_flag_and_switch(self):
        model, symbols = self.run_user(5, MODE_TRAINING, 6, [chip_word(30, -30, 30, -30)] * (16 * 36))
        self.assertEqual(len(symbols), 36)
        self.assertEqual([s["pilot"] for s in symbols], [1] * 32 + [0] * 4)
        self.assertEqual(model.users[5].mode, MODE_TRAINING)

    def test_first_error_is_pilot(self):
        model, symbols = self.run_user(0, MODE_TRAINING, 6, [chip_word(1, 1, 1, 1)] * 16)
        self.assertEqual(model.users[0].error, (64, 64))
        model, symbols = self.run_user(0, MODE_TRACKING, 6, [chip_word(1, 1, 1, 1)] * 16)
        self.assertEqual(model.users[0].error, (64, 64))

    def test_second_job_by_hand(self):
        # e = (64, 64), x' = x = (32, 0) on all samples, mu = 4
        model, symbols = self.run_user(1, MODE_TRACKING, 4, [chip_word(32, 0, 32, 0)] * 32)
        # g_I = 64 * 32 = 2048, g_Q = 64 * 32 = 2048, >>> 4 gives 128
        self.assertEqual(model.users[1].taps[0], (128, 128))
        # acc_I = 32 taps * 128 * 32 = 131072, >>> 14 gives 8
        self.assertEqual((symbols[1]["i"], symbols[1]["q"]), (8, 8))

    def test_tap_saturation(self):
        model = Model()
        for _ in range(32):
            model.chip(chip_word(127, 0, 127, 0))
        user = model.users[1]
        user.mode = MODE_TRACKING
        user.taps = [(32760, -32760)] * 32
        user.fresh = False
        user.zero_error = False
        user.error = (64, -64)
        user.last_end = 15
        model.job(user, 31)
        self.assertEqual(user.taps, [(32767, -32768)] * 32)

    def test_soft_saturation(self):
        model, symbols = self.run_user(1, MODE_TRACKING, 0, [chip_word(100, 0, 100, 0)] * 48)
        self.assertEqual(symbols[1]["i"], 127)

    def test_negative_soft_clamp(self):
        # e = (64, 64), then the window turns over: acc = -20,480,000 on I and Q
        chips = [chip_word(100, 0, 100, 0)] * 16 + [chip_word(-100, 0, -100, 0)] * 16
        model, symbols = self.run_user(1, MODE_TRACKING, 0, chips)
        self.assertEqual((symbols[1]["i"], symbols[1]["q"]), (-127, -127))
        self.assertEqual(model.users[1].error, (63, 63))

    def test_clamped_error_against_pilot(self):
        # user 8 takes the pilot point (64, 64) on its first two jobs
        chips = [chip_word(100, 0, 100, 0)] * 16 + [chip_word(-100, 0, -100, 0)] * 16
        model, symbols = self.run_user(8, MODE_TRAINING, 0, chips)
        self.assertEqual((symbols[1]["i"], symbols[1]["q"], symbols[1]["pilot"]), (-127, -127, 1))
        self.assertEqual(model.users[8].error, (191, 191))

    def test_negative_shift_rounds_down(self):
        # e = (64, 64), x' = (-1, 0), mu = 15: g = -64 >>> 15 = -1
        model, _ = self.run_user(1, MODE_TRACKING, 15, [chip_word(-1, 0, -1, 0)] * 32)
        self.assertEqual(model.users[1].taps[0], (-1, -1))

    def test_restart_reloads(self):
        model = Model()
        model.config(config_word(9, mode=MODE_TRAINING, step=5))
        for _ in range(40):
            model.chip(chip_word(10, 20, 30, 40))
        # window 47 is final, so the restart waits for window 63
        model.config(config_word(9, mode=MODE_TRAINING))
        user = model.users[9]
        for _ in range(7):
            model.chip(0)
        self.assertFalse(user.fresh)
        model.chip(0)
        self.assertTrue(user.fresh)
        self.assertEqual((user.train_count, user.pilot), (0, pilot_start(9)))

    def test_off_window_zero_error(self):
        model = Model()
        model.config(config_word(9, mode=MODE_TRACKING, step=3))
        for _ in range(16):
            model.chip(chip_word(10, 20, 30, 40))
        model.config(config_word(9, mode=MODE_OFF))
        for _ in range(16):
            model.chip(chip_word(10, 20, 30, 40))
        self.assertTrue(model.users[9].zero_error)
        taps = list(model.users[9].taps)
        model.config(config_word(9, mode=MODE_TRACKING))
        for _ in range(16):
            model.chip(chip_word(10, 20, 30, 40))
        self.assertEqual(model.users[9].taps, taps)


if __name__ == "__main__":
    unittest.main()
