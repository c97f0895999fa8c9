# =============================================================================
# sundress_metal.py
# Ring counters and IDENT of every revision
# =============================================================================

REVISIONS = ("base", "final", "metal")

IDENT = {
    "base":  0x7D01,
    "final": 0x7D02,
    "metal": 0x7D03,
}

ADDRESS_IDENT          = 0x00
ADDRESS_CONTROL        = 0x01
ADDRESS_PAIR_COUNT     = 0x02
ADDRESS_DROP_COUNT     = 0x03
ADDRESS_SCRATCH        = 0x04
ADDRESS_CORRECTED_BITS = 0x10
ADDRESS_FAILED_FRAMES  = 0x11

COUNT_MASK      = 0xFFFF
FAILED_HELD     = 0xFFFF
FLIPS_PER_CYCLE = 16
FRAME_POSITIONS = 4096


# -----------------------------------------------------------------------------
# Core counters
# -----------------------------------------------------------------------------

class RingCounters:
    """Core-domain counters of one revision, stepped once per clk cycle."""

    def __init__(self, revision):
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}, not {revision!r}")
        self.revision = revision
        self.core_reset()

    def core_reset(self):
        self.pair_count = 0
        self.drop_count = 0
        self.corrected_bits = 0
        self.failed_frames = 0

    def step(self, clear=False, pair_done=False, pair_dropped=False, flips=0, frame_failed=False):
        if not 0 <= flips <= FLIPS_PER_CYCLE:
            raise ValueError(f"{flips} corrected bits in one cycle, at most {FLIPS_PER_CYCLE}")

        # the base revision has no quality counters
        if self.revision == "base":
            flips = 0
            frame_failed = False

        # An event in the cycle of a clear is loaded as the new count. The
        # metal revision's hold does not apply here, so a held FAILED_FRAMES
        # reads 1 after a clear that meets a failing frame.
        if clear:
            self.pair_count = int(pair_done)
            self.drop_count = int(pair_dropped)
            self.corrected_bits = flips
            self.failed_frames = int(frame_failed)
            return

        if self.revision == "metal" and self.failed_frames == FAILED_HELD:
            frame_failed = False

        self.pair_count = (self.pair_count + int(pair_done)) & COUNT_MASK
        self.drop_count = (self.drop_count + int(pair_dropped)) & COUNT_MASK
        self.corrected_bits = (self.corrected_bits + flips) & COUNT_MASK
        self.failed_frames = (self.failed_frames + int(frame_failed)) & COUNT_MASK

    def count_pair(self, flips=(0, 0), failed=(False, False)):
        """Counts of one decoded pair, with no clear during its pass 12."""
        for frame in range(2):
            if not 0 <= flips[frame] <= FRAME_POSITIONS:
                raise ValueError(f"{flips[frame]} corrected bits in one frame")
            left = flips[frame]
            while left > FLIPS_PER_CYCLE:
                self.step(flips=FLIPS_PER_CYCLE)
                left -= FLIPS_PER_CYCLE
            self.step(flips=left, frame_failed=failed[frame])
        self.step(pair_done=True)

    def read(self, address):
        """Register value as the ring answers it, without the copy's lag."""
        if address in (ADDRESS_CONTROL, ADDRESS_SCRATCH):
            raise ValueError(f"register 0x{address:02X} is held on the ring side")
        values = {
            ADDRESS_IDENT:          IDENT[self.revision],
            ADDRESS_PAIR_COUNT:     self.pair_count,
            ADDRESS_DROP_COUNT:     self.drop_count,
            ADDRESS_CORRECTED_BITS: self.corrected_bits,
            ADDRESS_FAILED_FRAMES:  self.failed_frames,
        }
        return values.get(address, 0)
