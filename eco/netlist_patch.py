"""The end-detection exemption as a netlist patch on the base's spare cells."""

SCORE_BITS = 23
EXEMPT_LANES = range(1, 5)      # lane 0 holds the filler and takes no exemption
BEAM_REACH = 120.0              # the prune terms lie on the loop's one-cycle path
RING_REACH = 600.0              # ring_clk (50 ns): the ring node's and the image's gates have time for the wire

# Random states almost never give a header address of 0, so the searches for
# its decodes also run with address bits 8:0 held at 0, and the write decode
# with the write header's node and kind as well.
ADDRESS_LOW = {f"u_ring_node.word[{bit}]": 0 for bit in range(9)}
WRITE_HEADER = dict(ADDRESS_LOW, **{"u_ring_node.word[10]": 0, "u_ring_node.word[11]": 1, "u_ring_node.word[12]": 1,
                                    "u_ring_node.word[13]": 0, "u_ring_node.word[14]": 0, "u_ring_node.word[15]": 0})


def header_is_ctrl(view):
    return view.eco.all_zero(view.bits("u_ring_node.word", 0, 10))


def write_to_ctrl(view):
    word = view.bits("u_ring_node.word", 0, 16)
    return (view.reg("u_ring_node.data_due") & view.eco.equals(word[12:16], 1) & view.eco.equals(word[10:12], 2)
            & view.port("ring_in_valid") & header_is_ctrl(view))


def read_taken(view):
    return view.reg("u_ring_node.read_due") & view.port("ring_in_valid")


# The register image: (image address, register bit 2 that it reads) for each step
def image_step(value):
    if value in (0, 39):
        return 0x000, None
    if value == 1:
        return 0x001, "u_ring_node.beam[2]"
    if value < 7:
        return 0x004 + value - 2, f"u_ring_node.arc_count[{(value - 2) * 9 + 2}]"
    if value < 39:
        return 0x010 + value - 7, f"u_ring_node.threshold[{(value - 7) * 16 + 2}]"
    return 0x3FF, None


def image_address_bit(bit):
    def value(view):
        step = view.bits("u_crossing.image_step", 0, 6)
        result = view.eco.nothing()
        for number in range(64):
            if (image_step(number)[0] >> bit) & 1:
                result = result | view.eco.equals(step, number)
        return result
    return value


def image_data_bit(view):
    step = view.bits("u_crossing.image_step", 0, 6)
    result = view.eco.nothing()
    for number in range(64):
        source = image_step(number)[1]
        if source:
            result = result | (view.eco.equals(step, number) & view.reg(source))
    return result


def ring_push(view):
    """A ring write taken into the crossing's FIFO, which then carries the ring's data."""
    eco = view.eco
    word = view.bits("u_ring_node.word", 0, 16)
    request = write_to_ctrl_or_any(view) & ~eco.equals(word[0:10], 0x3FF)
    gray = view.bits("u_crossing.read_gray_seen", 0, 6)
    seen = [None] * 6
    seen[5] = gray[5]
    for bit in range(4, -1, -1):
        seen[bit] = seen[bit + 1] ^ gray[bit]
    written = view.bits("u_crossing.write_pointer", 0, 6)
    borrow = eco.nothing()
    fill = []
    for bit in range(6):
        fill.append(written[bit] ^ seen[bit] ^ borrow)
        borrow = (~written[bit] & (seen[bit] | borrow)) | (seen[bit] & borrow)
    return request & view.reg("u_crossing.u_core_reset_sync.second_stage") & ~fill[5]


def write_to_ctrl_or_any(view):
    word = view.bits("u_ring_node.word", 0, 16)
    return (view.reg("u_ring_node.data_due") & view.eco.equals(word[12:16], 1) & view.eco.equals(word[10:12], 2)
            & view.port("ring_in_valid"))


def prune_forms(lane):
    def above(view):
        return view.eco.at_least_signed(view.bits(f"u_beam.carry_score[{lane}]", 0, SCORE_BITS),
                                        view.bits("u_beam.threshold", 0, SCORE_BITS))
    def surviving(view):
        return above(view) & view.reg(f"u_beam.carry_valid[{lane}]")
    return [("not above", lambda view: ~above(view)),
            ("not surviving", lambda view: ~surviving(view)),
            ("above", above),
            ("surviving", surviving)]


def build(eco):
    # CTRL[2] IN THE RING NODE
    _, (write_ctrl, *_) = eco.find("write to CTRL", [("as is", write_to_ctrl)], biases=[WRITE_HEADER])
    control = eco.flop("u_ring_node.control[2]", like="u_ring_node.control[0]", reach=RING_REACH)
    control.d = eco.gate("mux2", "CTRL[2] write", reach=RING_REACH, near=control, S=write_ctrl, A0=control.q, A1=eco.port("ring_in_data[2]"))

    # CTRL[2] ON A RING READ
    # The bit is ORed into the word register's next value while a read of
    # CTRL is taken.
    _, (taken, *_) = eco.find("ring read taken", [("as is", read_taken)])
    _, (is_ctrl, *_) = eco.find("header address is CTRL", [("as is", header_is_ctrl)], biases=[ADDRESS_LOW])
    read_ctrl = eco.gate("and2", "ring read of CTRL", reach=RING_REACH, A=taken, B=is_ctrl)
    word_next = eco.pin("u_ring_node.word[2]", "D")
    eco.gate("a21o", "CTRL[2] on the ring read", reach=RING_REACH, replaces=word_next, A1=read_ctrl, A2=control.q, B1=word_next)

    # CTRL[2] IN THE REGISTER IMAGE
    # Image data bit 2 takes the bit whenever the image address is CTRL.
    address = []
    for bit in range(7):
        _, (net, *_) = eco.find(f"image address bit {bit}", [("as is", image_address_bit(bit))])
        address.append(net)
    # The base builds bit 2 of the FIFO's next entry from the image side
    # "image data and no ring push", which the patch extends.
    _, image_nets = eco.find("image side of entry bit 2",
                             [("as is", lambda view: image_data_bit(view) & ~ring_push(view))], biases=[WRITE_HEADER])
    if len(image_nets) != 1:
        raise SystemExit(f"eco: image side of entry bit 2 has {len(image_nets)} separate drivers {image_nets}")
    form, (push, *_) = eco.find("ring push", [("not pushing", lambda view: ~ring_push(view)), ("pushing", ring_push)],
                                biases=[WRITE_HEADER])
    if form == "pushing":
        push = eco.gate("inv", "no ring push", reach=RING_REACH, A=push)
    low_clear = eco.gate("nor4", "image address 3:0 clear", reach=RING_REACH, A=address[0], B=address[1], C=address[2], D=address[3])
    high_clear = eco.gate("nor3", "image address 9:4 clear", reach=RING_REACH, A=address[4], B=address[5], C=address[6])
    image_ctrl = eco.gate("and3", "CTRL[2] into the image", reach=RING_REACH, A=low_clear, B=high_clear, C=control.q)
    eco.gate("a21o", "image side of entry bit 2", reach=RING_REACH, replaces=image_nets[0], A1=image_ctrl, A2=push, B1=image_nets[0])

    # SYNCHRONIZER INTO CLK
    first = eco.flop("u_exempt_sync.first_stage", like="u_crossing.u_write_pointer_sync.first_stage[0]",
                     reset_like="u_beam.carry_valid[0]")
    second = eco.flop("u_exempt_sync.second_stage", like="u_crossing.u_write_pointer_sync.first_stage[0]",
                      reset_like="u_beam.carry_valid[0]")
    first.d = control.q
    second.d = first.q

    # BEAM LOOP
    exempt = eco.flop("u_beam.exempt_pass", like="u_beam.carry_valid[0]")
    exempt.d = eco.gate("mux2", "exemption taken at pass start", reach=BEAM_REACH, near=exempt,
                        S=eco.reg("u_sequencer.fetch_start"), A0=exempt.q, A1=second.q)

    # Each exempted lane's prune term: the base net that carries "not above
    # T" (or "not surviving") is held low for a valid final arc, and one that
    # carries "above T" (or "surviving") is held high.
    for lane in EXEMPT_LANES:
        final = eco.reg(f"u_beam.carry_final[{lane}]")
        valid = eco.reg(f"u_beam.carry_valid[{lane}]")
        form, nets = eco.find(f"lane {lane} prune term", prune_forms(lane))
        if len(nets) != 1:
            raise SystemExit(f"eco: lane {lane} prune term has {len(nets)} separate drivers {nets}")
        cluster = f"spare_beam_lane{lane}_"
        held_low = form.startswith("not ")
        exempt_gate = ("nand" if held_low else "and") + ("2" if form.endswith("above") else "3")
        exempt_pins = dict(A=exempt.q, B=final) if form.endswith("above") else dict(A=exempt.q, B=final, C=valid)
        hold = eco.gate(exempt_gate, f"lane {lane} final arc exempt", reach=BEAM_REACH, near=nets[0], prefer=cluster,
                        **exempt_pins)
        eco.gate("and2" if held_low else "or2", f"lane {lane} prune term", replaces=nets[0], reach=BEAM_REACH,
                 prefer=cluster, A=nets[0], B=hold)
