from reference import QUEUES_PER_VF, VFS, Scheduler, System, vf_of

BORROW_COUNT_LIMIT = 0xFFFF
TAKE_COUNT_LIMIT = 0xFFFF


class LendingScheduler(Scheduler):
    """The scheduler of the final revision. With lend off it is the base scheduler."""

    def __init__(self, config):
        super().__init__(config)
        self.lend = False
        self.waiting = [False] * VFS
        self.heard = [False] * VFS
        self.quiet = [False] * VFS
        self.turn = 0
        self.turn_held = 0
        self.stale_count = 0
        self.used = [0] * VFS
        self.lender = [False] * VFS
        self.wanting = [False] * VFS
        self.claim_sum = 0
        self.weight_sum = 0
        self.pool = 0
        self.weight = 0
        self.division = [(VFS - 1, 0), (VFS - 2, 0)]
        self.allowance = [0] * VFS
        self.standing = [0] * VFS
        self.open_borrow = False
        self.idle_through = [False] * config.slots
        self.stale = [False] * config.slots
        self.lendable = [False] * config.slots
        self.released = None
        self.borrow_count = [0] * VFS
        self.take_count = [0] * VFS

    # registers

    def write_lend(self, on):
        self.lend = bool(on)

    def clear_counts(self, vf):
        self.borrow_count[vf] = 0
        self.take_count[vf] = 0

    # a TICK write starts the idleness of every slot over
    def write_tick(self):
        self.idle_through = [False] * self.config.slots
        self.stale = [False] * self.config.slots

    def read_lend_state(self, vf):
        return (self.used[vf] << 8) | (self.wanting[vf] << 7) | (self.lender[vf] << 6) | self.allowance[vf]

    def read_lend(self, vf):
        return (self.borrow_count[vf] << 16) | self.take_count[vf]

    def read_lend_pool(self):
        return (self.weight << 16) | self.pool

    # standing

    def below(self, vf):
        return self.held[vf] < self.share[vf]

    # the decision sees the allowance through the registered standing, one cycle late
    def may_borrow(self, vf):
        share = self.share[vf]
        return (self.lend and share > 0 and self.held[vf] >= share
                and self.held[vf] - share < self.standing[vf])

    def running_above(self, slot):
        entry = self.slots[slot]
        return (entry.valid and not entry.switching and not entry.idle and entry.budget > 0
                and self.owner_above_share(slot))

    def victim_classes(self, vf):
        if not self.lend:
            return super().victim_classes(vf)
        slots = self.slots
        over_above = lambda s: slots[s].over_budget() and self.owner_above_share(s)
        if self.below(vf):
            return [
                lambda s: not slots[s].valid,
                lambda s: slots[s].valid and slots[s].idle,
                lambda s: over_above(s) or self.running_above(s),
            ]
        if self.may_borrow(vf):
            return [
                lambda s: not slots[s].valid,
                lambda s: slots[s].valid and slots[s].idle and (self.lendable[s] or vf_of(slots[s].queue) == vf),
                lambda s: over_above(s) or (slots[s].over_budget() and vf_of(slots[s].queue) == vf),
            ]
        return super().victim_classes(vf)

    # registered like the other open classes, so the VF choice sees them one cycle late
    # with lend on the last job entry is kept for VFs below their share
    def credits_needed(self, vf):
        return 2 if self.lend and not self.below(vf) else 1

    def victim_open(self):
        if not self.lend:
            return super().victim_open() + (False,)
        below = borrow = False
        own = [False] * VFS
        for slot, entry in enumerate(self.slots):
            if not self.victim_ready(slot):
                continue
            over = entry.over_budget()
            above = self.owner_above_share(slot)
            if (not entry.valid or entry.idle or (over and above and self.credits > 0)
                    or (self.running_above(slot) and self.credits > 0)):
                below = True
            if not entry.valid or (entry.idle and self.lendable[slot]) or (over and above and self.credits > 1):
                borrow = True
            if entry.valid and (entry.idle or (over and self.credits > 1)):
                own[vf_of(entry.queue)] = True
        return below, own, borrow

    def vf_eligible(self, vf):
        if self.below(vf):
            return self.open_below
        if self.lend and self.credits == 1 and self.context_saved[self.picks[vf]]:
            return False
        if self.may_borrow(vf):
            return self.open_borrow or self.open_own[vf]
        return self.open_own[vf]

    def register_open(self, open_classes):
        self.open_below, self.open_own, self.open_borrow = open_classes

    # lend pipeline

    # a queue unmapped by the decision of the previous cycle reaches the
    # ready map one cycle after the decision
    def waiting_now(self, vf):
        base = vf * QUEUES_PER_VF
        return any(self.ready[queue] and not self.mapped[queue] and queue != self.released
                   for queue in range(base, base + QUEUES_PER_VF))

    def stale_held(self, vf):
        return sum(1 for slot, entry in enumerate(self.slots) if self.stale[slot] and vf_of(entry.queue) == vf)

    # a slot is stale once it has been idle through a whole scheduler tick
    def update_stale(self, tick):
        for slot, entry in enumerate(self.slots):
            idle = entry.valid and entry.idle and not entry.switching
            self.stale[slot] = idle and (self.stale[slot] or (tick and self.idle_through[slot]))
            self.idle_through[slot] = idle and (self.idle_through[slot] or tick)

    def tick_now(self):
        return self.tick_count + 1 == self.config.tick_period

    def lend_cleared(self):
        return dict(waiting=[False] * VFS, lendable=[False] * len(self.slots), heard=[False] * VFS,
                    quiet=[False] * VFS, turn=0, turn_held=self.held[0], stale_count=self.stale_held(0),
                    used=[0] * VFS, lender=[False] * VFS, wanting=[False] * VFS,
                    claim_sum=0, weight_sum=0, pool=0, weight=0, division=[(VFS - 1, 0), (VFS - 2, 0)],
                    allowance=[0] * VFS, standing=[0] * VFS)

    # ceil(pool x share / weight), with the share cut to the weight so that
    # the quotient stays within the pool
    def quotient(self, vf, wanting):
        if not wanting or self.weight == 0:
            return 0
        factor = min(self.share[vf], self.weight)
        return (self.pool * factor + self.weight - 1) // self.weight

    def lend_next(self):
        if not self.lend:
            return self.lend_cleared()
        slots = len(self.slots)
        waiting = [self.waiting_now(vf) for vf in range(VFS)]
        if self.tick_now():
            heard = [False] * VFS
            quiet = [not (self.heard[vf] or waiting[vf]) for vf in range(VFS)]
        else:
            heard = [self.heard[vf] or waiting[vf] for vf in range(VFS)]
            quiet = [self.quiet[vf] and not waiting[vf] for vf in range(VFS)]
        # an idle slot of a VF with a waiting queue stays with that VF
        lendable = [self.stale[slot] and not waiting[vf_of(entry.queue)]
                    for slot, entry in enumerate(self.slots)]

        # VF in turn, with its held and stale counts taken in the cycle before
        vf = self.turn
        following = (vf + 1) % VFS
        share = self.share[vf]
        held = self.turn_held
        used = held - self.stale_count
        lender = self.quiet[vf] and used < share
        wanting = self.waiting[vf] and share > 0 and held >= share
        values = {
            "waiting": waiting,
            "lendable": lendable,
            "heard": heard,
            "quiet": quiet,
            "turn": following,
            "turn_held": self.held[following],
            "stale_count": self.stale_held(following),
            "used": self.used[:vf] + [used] + self.used[vf + 1:],
            "lender": self.lender[:vf] + [lender] + self.lender[vf + 1:],
            "wanting": self.wanting[:vf] + [wanting] + self.wanting[vf + 1:],
            "standing": list(self.allowance),
        }

        # sweep, both sums stopping at the slot count
        claim_sum = min(slots, self.claim_sum + (used if lender else share))
        weight_sum = min(slots, self.weight_sum + (share if wanting else 0))
        if vf == VFS - 1:
            values.update(claim_sum=0, weight_sum=0, pool=slots - claim_sum, weight=weight_sum)
        else:
            values.update(claim_sum=claim_sum, weight_sum=weight_sum)

        # the allowance of the VF in turn is written two cycles later
        values["division"] = [(vf, self.quotient(vf, wanting)), self.division[0]]
        written, quotient = self.division[1]
        values["allowance"] = self.allowance[:written] + [quotient] + self.allowance[written + 1:]
        return values

    def step(self, cycle, *pins):
        values = self.lend_next()
        tick = self.tick_now()
        self.released = None
        decisions = super().step(cycle, *pins)
        for name, value in values.items():
            setattr(self, name, value)
        self.update_stale(tick)
        return decisions

    def write_back(self, victim, beat):
        vf = vf_of(beat.queue)
        entry = self.slots[victim]
        if entry.valid:
            self.released = entry.queue
        if self.lend:
            below = self.below(vf)
            own = entry.valid and vf_of(entry.queue) == vf
            if not below and not own:
                self.borrow_count[vf] = min(self.borrow_count[vf] + 1, BORROW_COUNT_LIMIT)
            if below and beat.save:
                self.take_count[vf] = min(self.take_count[vf] + 1, TAKE_COUNT_LIMIT)
        super().write_back(victim, beat)


class LendingSystem(System):

    def __init__(self, config=None, **ports):
        super().__init__(config, **ports)
        self.scheduler = LendingScheduler(self.config)
