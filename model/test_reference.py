import unittest

from lending import BORROW_COUNT_LIMIT, LendingScheduler, LendingSystem
from reference import BEATS, Config, ModelError, QUEUES_PER_VF, VFS, System


def make_system(slots=32, shares=(), ticks=1, tick_period=8, **options):
    config = Config(slots=slots, tick_period=tick_period,
                    **{key: value for key, value in options.items() if hasattr(Config, key)})
    ports = {key: value for key, value in options.items() if key.endswith("_ready")}
    system = System(config, **ports)
    for vf, share in shares:
        assert system.scheduler.write_share(vf, share)
        assert system.scheduler.write_slice(vf, ticks)
    return system


def stalled(start, end):
    return lambda cycle: not start <= cycle < end


def run_until_done(test, system, limit):
    for _ in range(limit):
        system.step()
        if all(system.pipe.consumed[queue] == wptr for queue, wptr in enumerate(system.wptr)):
            return
    test.fail(f"work left after {limit} cycles")


def maps(system):
    return [decision for decision in system.decisions if decision.outcome == "map"]


def burst(index, map_depth=3):
    system = make_system(shares=[(vf, 2) for vf in range(16)], map_depth=map_depth)
    for round in range(2):
        for vf in range(16):
            system.doorbell(vf * QUEUES_PER_VF + index(vf, round))
    system.run(120)
    return system


class Latency(unittest.TestCase):

    def test_idle_queues_reach_dispatch_within_nine_cycles(self):
        system = burst(lambda vf, round: 4 * round + vf % 4)
        self.assertEqual(len(system.latencies), 32)
        self.assertEqual(max(latency for _, latency in system.latencies), 6)
        self.assertEqual(system.violations, [])

    def test_one_decision_per_cycle(self):
        cycles = [decision.cycle for decision in maps(burst(lambda vf, round: 4 * round + vf % 4))]
        self.assertEqual(cycles[-1] - cycles[0], 31)

    # each map finds its word in the write buffer and leaves the bank to
    # the drain, so the buffer never fills and db_ready stays high
    def test_burst_to_one_bank_keeps_the_rate(self):
        system = burst(lambda vf, round: 4 * round + 3)
        self.assertEqual([latency for _, latency in system.latencies], [6] * 32)
        cycles = [decision.cycle for decision in system.decisions]
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + 32)))
        self.assertEqual(system.violations, [])

    # the room check cannot see the beat that leaves in the same cycle, and
    # every beat spends a cycle in the read stage
    def test_two_entry_map_queue_slows_the_decision_rate(self):
        system = burst(lambda vf, round: 4 * round + vf % 4, map_depth=2)
        cycles = [decision.cycle for decision in maps(system)]
        self.assertGreaterEqual(cycles[-1] - cycles[0], 31 + 15)


class Ownership(unittest.TestCase):

    def test_one_queue_with_many_free_slots_is_mapped_once(self):
        system = make_system(shares=[(0, 32)])
        for _ in range(10):
            system.doorbell(5)
        system.run(100)
        self.assertEqual([decision.queue for decision in maps(system)], [5])
        self.assertEqual(system.violations, [])


class Switching(unittest.TestCase):

    def test_more_queues_than_slots_with_one_tick_slices(self):
        system = make_system(slots=4, shares=[(0, 2), (1, 2)], work_cycles=1)
        for vf in range(2):
            for index in range(6):
                system.doorbell(vf * QUEUES_PER_VF + index, 40)
        run_until_done(self, system, 40000)
        self.assertEqual(system.violations, [])
        self.assertGreater(sum(decision.restore for decision in maps(system)), 10)

    def test_restore_waits_for_the_write_response(self):
        system = make_system(slots=2, shares=[(0, 2)], memory_latency=150, work_cycles=1)
        for queue in range(3):
            system.doorbell(queue, 40)
        run_until_done(self, system, 40000)
        self.assertEqual(system.violations, [])

    def test_switch_rate(self):
        system = make_system(shares=[(0, 32)])
        for queue in range(64):
            system.doorbell(queue, 100000)
        system.run(16000)
        ends = [cycle for cycle in system.switch_ends if cycle > 6000]
        self.assertLessEqual((ends[-1] - ends[0]) / (len(ends) - 1), 320)
        self.assertEqual(system.violations, [])


class Ordering(unittest.TestCase):

    def test_idle_report_while_the_map_waits(self):
        system = make_system(slots=1, shares=[(0, 1)], map_ready=stalled(20, 120))
        system.doorbell(0, 8)
        system.run(12)
        system.doorbell(1, 200)
        run_until_done(self, system, 20000)
        self.assertEqual(system.violations, [])

    def test_update_waiting_in_the_update_register(self):
        system = make_system(slots=1, shares=[(0, 1)], update_ready=stalled(10, 1500))
        system.doorbell(0, 100)
        system.run(8)
        system.doorbell(0, 120)
        system.doorbell(1, 100)
        run_until_done(self, system, 40000)
        self.assertEqual(system.violations, [])

    def test_doorbell_in_the_decision_cycle_of_its_queue(self):
        for delay in range(8):
            system = make_system(shares=[(0, 4)])
            system.doorbell(7, 10)
            system.run(delay)
            system.doorbell(7, 20)
            run_until_done(self, system, 2000)
            self.assertEqual(system.violations, [], f"second doorbell after {delay} cycles")


class Refusals(unittest.TestCase):

    # every slot is held within budget, so neither the VFs below their share
    # nor the VF with a share of 0 has a victim, none is chosen, and the
    # pointer bank is left to the doorbells
    def test_no_open_class_leaves_the_bank_to_doorbells(self):
        system = make_system(slots=8, shares=[(0, 8)], ticks=60000)
        for queue in range(8):
            system.doorbell(queue, 100000)
        system.run(60)
        scheduler = system.scheduler
        self.assertTrue(scheduler.write_share(0, 4))
        for vf in (1, 2):
            self.assertTrue(scheduler.write_share(vf, 2))
        start = len(system.decisions)
        for _ in range(3):
            for index in range(8):
                for vf in (1, 2, 3):
                    system.doorbell(vf * QUEUES_PER_VF + 4 * index)
        stalls = 0
        while system.host:
            stalls += not scheduler.db_ready()
            system.step()
        system.run(40)
        self.assertEqual(stalls, 0)
        self.assertEqual(system.decisions[start:], [])
        self.assertEqual(system.violations, [])


def lending_system(slots, shares, slice_ticks=1000, tick_period=16, lend=True, **options):
    system = make_system(slots=slots, tick_period=tick_period, **options)
    lending = LendingSystem(system.config)
    for vf, share in shares:
        assert lending.scheduler.write_share(vf, share)
        assert lending.scheduler.write_slice(vf, slice_ticks)
    lending.scheduler.write_lend(lend)
    return lending


def queue(vf, index):
    return vf * QUEUES_PER_VF + index


# VF 0 runs dry while VFs 1 and 2 have more queues than their shares
def lent_share():
    system = lending_system(9, [(0, 3), (1, 4), (2, 2)], work_cycles=2)
    for index in range(3):
        system.doorbell(queue(0, index), 5)
    for index in range(8):
        system.doorbell(queue(1, index), 10 ** 6)
        system.doorbell(queue(2, index), 10 ** 6)
    system.run(600)
    return system


def lend_table(slots, shares):
    scheduler = LendingScheduler(Config(slots=slots, tick_period=1 << 20))
    for vf, share in shares.items():
        assert scheduler.write_share(vf, share)
    scheduler.write_lend(True)
    return scheduler


def want(scheduler, vf):
    scheduler.ready[queue(vf, 0)] = True


# the turn of a VF, with the counts that the cycle before registers for it
def serve(scheduler, vf):
    scheduler.turn = vf
    scheduler.turn_held = scheduler.held[vf]
    scheduler.stale_count = scheduler.stale_held(vf)


# the lend table alone, with its inputs set by the test
def run_lend_table(scheduler, cycles):
    seen = []
    for _ in range(cycles):
        for name, value in scheduler.lend_next().items():
            setattr(scheduler, name, value)
        seen.append(lend_registers(scheduler))
    return seen


def lend_registers(scheduler):
    return ([scheduler.read_lend_state(vf) for vf in range(VFS)], scheduler.read_lend_pool(),
            list(scheduler.standing))


# VF 0 lends its whole share of 6 and VF 15, at its share of 2, wants
def one_borrower():
    scheduler = lend_table(8, {0: 6, 15: 2})
    scheduler.quiet[0] = True
    scheduler.held[15] = 2
    want(scheduler, 15)
    serve(scheduler, 0)
    return scheduler


class Lending(unittest.TestCase):

    def test_lend_off_matches_the_base(self):
        def scenario(system):
            scheduler = system.scheduler
            for vf, share in ((0, 3), (1, 3), (2, 2)):
                scheduler.write_share(vf, share)
                scheduler.write_slice(vf, 1 + vf)
            for index in range(6):
                for vf in range(3):
                    system.doorbell(queue(vf, index), 30 + 7 * index)
            system.run(300)
            scheduler.write_share(0, 1)
            scheduler.write_share(1, 5)
            system.doorbell(queue(3, 0), 20)
            system.run(3000)
            return [str(decision) for decision in system.decisions], system.latencies, system.violations

        config = dict(slots=8, tick_period=8, work_cycles=1)
        base = scenario(System(Config(**config)))
        final = scenario(LendingSystem(Config(**config)))
        self.assertGreater(len(base[0]), 30)
        self.assertEqual(final, base)

    def test_idle_share_is_lent_by_share(self):
        system = lent_share()
        scheduler = system.scheduler
        self.assertEqual(scheduler.held[:3], [0, 6, 3])
        self.assertEqual(scheduler.read_lend_pool(), (6 << 16) | 3)
        self.assertEqual([scheduler.read_lend_state(vf) for vf in range(3)], [0x40, 0x682, 0x381])
        self.assertEqual([scheduler.borrow_count[vf] for vf in range(3)], [0, 2, 1])
        self.assertEqual(system.violations, [])

    def test_lend_off_keeps_the_share(self):
        system = lending_system(9, [(0, 3), (1, 4), (2, 2)], lend=False, work_cycles=2)
        for index in range(3):
            system.doorbell(queue(0, index), 5)
        for index in range(8):
            system.doorbell(queue(1, index), 10 ** 6)
        system.run(600)
        self.assertEqual(system.scheduler.held[:2], [3, 4])

    def test_take_back_within_nine_cycles(self):
        system = lent_share()
        start = len(system.decisions)
        system.doorbell(queue(0, 20), 100)
        system.run(40)
        taken = maps(system)[-1]
        self.assertEqual(taken.queue, queue(0, 20))
        self.assertTrue(taken.save)
        self.assertLessEqual(system.latencies[-1], (queue(0, 20), 9))
        self.assertEqual(system.scheduler.take_count[0], 1)
        self.assertEqual([decision.outcome for decision in system.decisions[start:]], ["map"])

    # a queue rung again within a tick keeps its slot, because only a slot
    # idle through a whole tick is lent
    def test_queue_rung_within_a_tick_is_not_taken_back(self):
        for period, tick_period in ((40, 64), (300, 64)):
            system = lending_system(8, [(0, 4), (1, 4)], tick_period=tick_period, work_cycles=2)
            for index in range(12):
                system.doorbell(queue(1, index), 10 ** 7)
            for cycle in range(20000):
                if cycle % period == 0:
                    system.doorbell(queue(0, 0), 3 * (cycle // period + 1))
                system.step()
            takes = system.scheduler.take_count[0]
            if period < tick_period:
                self.assertEqual(takes, 0)
            else:
                self.assertGreater(takes, 20)
                self.assertLessEqual(takes, 20000 // period + 1)
            self.assertEqual(system.violations, [])

    # a slot that went stale is lent only after two more ticks once TICK is written
    def test_tick_write_starts_the_idleness_over(self):
        system = lending_system(4, [(0, 2)], tick_period=8, work_cycles=1)
        scheduler = system.scheduler
        system.doorbell(queue(0, 0), 2)
        system.run(200)
        self.assertTrue(any(scheduler.stale))
        scheduler.write_tick()
        self.assertFalse(any(scheduler.stale))
        system.run(8)
        self.assertFalse(any(scheduler.stale))
        system.run(9)
        self.assertTrue(any(scheduler.stale))

    # VF 1 may borrow but holds exactly its share, and its own slots run out
    # of budget while VF 2 holds a slot beyond a lowered share
    def test_borrower_at_its_share_rotates_its_own_slots(self):
        system = lending_system(4, [(1, 2), (2, 2)], tick_period=8, work_cycles=1)
        scheduler = system.scheduler
        scheduler.write_slice(1, 1)
        scheduler.write_slice(2, 60000)
        for index in range(2):
            system.doorbell(queue(1, index), 10 ** 6)
            system.doorbell(queue(2, index), 10 ** 6)
        system.run(100)
        self.assertTrue(scheduler.write_share(2, 1))
        self.assertTrue(scheduler.write_share(0, 1))
        system.run(100)
        system.doorbell(queue(1, 5), 10 ** 6)
        system.run(500)
        self.assertEqual(scheduler.allowance[1], 1)
        start = len(maps(system))
        system.run(2000)
        self.assertGreater(len(maps(system)) - start, 4)
        self.assertEqual(scheduler.held[:3], [0, 2, 2])
        self.assertEqual(system.violations, [])

    # each turn of a VF sets its allowance to ceil(3 x 1 / 2), so it stays
    # there without toggling
    def test_allowance_settles_on_the_rounded_up_target(self):
        system = lending_system(5, [(0, 3), (1, 1), (2, 1)], work_cycles=2)
        for index in range(6):
            system.doorbell(queue(1, index), 10 ** 6)
            system.doorbell(queue(2, index), 10 ** 6)
        system.run(300)
        seen = set()
        for _ in range(400):
            system.step()
            seen.add(tuple(system.scheduler.allowance[1:3]))
        self.assertEqual(seen, {(2, 2)})
        self.assertEqual(sorted(system.scheduler.held[:3]), [0, 2, 3])

    def test_slots_outside_every_share_are_lent(self):
        system = lending_system(8, [(1, 4)])
        for index in range(10):
            system.doorbell(queue(1, index), 10 ** 6)
        system.run(300)
        self.assertEqual(system.scheduler.held[1], 8)
        self.assertEqual(system.scheduler.read_lend_pool(), (4 << 16) | 4)

    # borrowers rotate on short slices and fill the job queue, and the last
    # entry is kept for the lender's take-backs
    def test_take_backs_do_not_wait_for_the_rotation_of_borrowers(self):
        system = lending_system(8, [(0, 4), (1, 2), (2, 2)], work_cycles=2)
        system.scheduler.write_slice(1, 2)
        system.scheduler.write_slice(2, 2)
        for index in range(10):
            system.doorbell(queue(1, index), 10 ** 7)
            system.doorbell(queue(2, index), 10 ** 7)
        for cycle in range(15000):
            if cycle % 700 == 0:
                for index in range(3):
                    system.doorbell(queue(0, index), 3 * (cycle // 700 + 1))
            system.step()
        latencies = sorted(latency for held, latency in system.latencies if held < QUEUES_PER_VF)
        self.assertGreater(len(latencies), 40)
        self.assertLess(latencies[len(latencies) // 2], 30)
        self.assertEqual(system.violations, [])

    # a VF whose own share is missing from the weight would get 8 x 4 / 1
    def test_allowance_stops_at_the_slot_count(self):
        scheduler = lend_table(8, {1: 4})
        scheduler.pool = 8
        scheduler.weight = 1
        scheduler.held[1] = 4
        scheduler.waiting[1] = True
        want(scheduler, 1)
        serve(scheduler, 1)
        run_lend_table(scheduler, 3)
        self.assertEqual(scheduler.allowance[1], 8)
        scheduler.weight = 0
        serve(scheduler, 1)
        run_lend_table(scheduler, 3)
        self.assertEqual(scheduler.allowance[1], 0)

    def test_counts_stop_and_clear(self):
        system = lending_system(9, [(0, 3), (1, 4), (2, 2)], work_cycles=2)
        scheduler = system.scheduler
        scheduler.borrow_count[1] = BORROW_COUNT_LIMIT - 1
        for index in range(3):
            system.doorbell(queue(0, index), 5)
        for index in range(8):
            system.doorbell(queue(1, index), 10 ** 6)
        system.run(600)
        self.assertEqual(scheduler.read_lend(1) >> 16, BORROW_COUNT_LIMIT)
        scheduler.clear_counts(1)
        self.assertEqual(scheduler.read_lend(1), 0)


class LendTable(unittest.TestCase):

    # slots in use and class flags of a VF are registered only in its turn,
    # and its allowance two cycles later
    def test_registers_change_only_in_the_turn_of_their_vf(self):
        system = lent_share()
        scheduler = system.scheduler
        changes = 0
        for _ in range(400):
            turn = scheduler.turn
            before = [scheduler.read_lend_state(vf) for vf in range(VFS)]
            system.step()
            after = [scheduler.read_lend_state(vf) for vf in range(VFS)]
            for vf in range(VFS):
                if vf != turn:
                    self.assertEqual(before[vf] >> 6, after[vf] >> 6, f"VF {vf} in the turn of VF {turn}")
                if vf != (turn - 2) % VFS:
                    self.assertEqual(before[vf] & 0x3F, after[vf] & 0x3F, f"allowance of VF {vf}")
            changes += before != after
            system.doorbell(queue(0, 30 + system.cycle % 3), system.cycle)
        self.assertGreater(changes, 5)
        self.assertEqual(system.violations, [])

    # pool 8 - (1 + 4 + 1) with VF 0 a lender using 1 slot, weight 4 of VF 1,
    # and VF 1 allowed ceil(2 x 4 / 4)
    def test_pool_and_weight_after_a_sweep(self):
        scheduler = lend_table(8, {0: 3, 1: 4, 2: 1})
        scheduler.quiet[0] = True
        scheduler.held[:3] = [1, 5, 0]
        want(scheduler, 1)
        serve(scheduler, 0)
        seen = run_lend_table(scheduler, 32)
        self.assertEqual([pool for _, pool, _ in seen[:15]], [0] * 15)
        self.assertEqual({pool for _, pool, _ in seen[15:]}, {(4 << 16) | 2})
        self.assertEqual(seen[-1][0][:3], [0x140, 0x582, 0])

    # the share of 8 moves from VF 0 to VF 15 after the turn of VF 0 in the
    # second sweep, the first with its waiting flag registered. both turns
    # count it, so the claims and weights reach 16 and stop at 8
    def test_sweep_sums_stop_at_the_slot_count(self):
        scheduler = lend_table(8, {0: 8})
        scheduler.held[0] = 8
        want(scheduler, 0)
        serve(scheduler, 0)
        run_lend_table(scheduler, VFS + 1)
        self.assertTrue(scheduler.wanting[0])
        scheduler.write_share(0, 0)
        scheduler.write_share(15, 8)
        scheduler.held[0] = 0
        scheduler.held[15] = 8
        want(scheduler, 15)
        seen = run_lend_table(scheduler, 15)
        self.assertEqual(seen[-1][1], (8 << 16) | 0)

    # 0 to ceil(6 x 2 / 2) in one write, three cycles after the turn of VF 15
    # in the second sweep, and back to 0 in one write
    def test_allowance_jumps_to_its_target(self):
        scheduler = one_borrower()
        seen = run_lend_table(scheduler, 64)
        allowances = [states[15] & 0x3F for states, _, _ in seen]
        self.assertEqual(allowances, [0] * 33 + [6] * 31)
        scheduler.quiet[0] = False
        seen = run_lend_table(scheduler, 64)
        allowances = [states[15] & 0x3F for states, _, _ in seen]
        self.assertEqual(allowances, [6] * allowances.count(6) + [0] * allowances.count(0))
        self.assertEqual(allowances[-1], 0)

    # VF 0 stops lending in cycle m, through its quiet flag, read in its
    # turn, or its held count, read in the cycle before. with k cycles from
    # the first turn that reads the change to the next turn of VF 0, the
    # allowance of VF 15 is the last field to settle, at m + k + 34 or
    # m + k + 35. the worst case is m + 50, a held count in the turn of VF 0
    def test_settle_bound(self):
        def stop_quiet(scheduler):
            scheduler.quiet[0] = False

        def fill_share(scheduler):
            scheduler.held[0] = 6

        cases = [(stop_quiet, lambda turn: 34 + (VFS - turn) % VFS),
                 (fill_share, lambda turn: 35 + (VFS - 1 - turn) % VFS)]
        worst = 0
        for change, bound in cases:
            for turn in range(VFS):
                scheduler = one_borrower()
                run_lend_table(scheduler, 80 + turn)
                self.assertEqual(scheduler.allowance[15], 6)
                change(scheduler)
                seen = [lend_registers(scheduler)] + run_lend_table(scheduler, 120)
                final = seen[-1]
                self.assertEqual(final[0][15] & 0x3F, 0)
                settled = max(cycle for cycle, registers in enumerate(seen) if registers[:2] != final[:2]) + 1
                standing = max(cycle for cycle, registers in enumerate(seen) if registers[2] != final[2]) + 1
                self.assertEqual((settled, standing), (bound(turn), bound(turn) + 1),
                                 f"{change.__name__} in the turn of VF {turn}")
                worst = max(worst, settled)
        self.assertEqual(worst, 50)

class BadInput(unittest.TestCase):

    def test_queue_out_of_range(self):
        with self.assertRaises(ModelError):
            make_system().doorbell(1024)

    def test_refused_register_writes(self):
        system = make_system(slots=4, shares=[(0, 3)])
        self.assertFalse(system.scheduler.write_share(1, 2))
        self.assertFalse(system.scheduler.write_slice(1, 0))

    def test_stale_save_area_is_reported(self):
        system = make_system(slots=1, shares=[(0, 1)])
        system.doorbell(0, 200)
        system.doorbell(1, 200)
        while not system.memory.reads:
            system.step()
        address = system.memory.reads[0][2]
        system.memory.contents[address] = [((0, 0), beat) for beat in range(BEATS)]
        system.run(2000)
        self.assertTrue(any("last save" in text for text in system.violations))


if __name__ == "__main__":
    unittest.main()
