#include <cstdio>

#include "frames.h"

static int failures = 0;

#define CHECK(condition)                                                  \
    do {                                                                  \
        if (!(condition)) {                                               \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                   \
        }                                                                 \
    } while (0)

using namespace lane;

static InputFrame sample(int tag, int link) {
    InputFrame in;
    in.tag = tag;
    in.cvalid = true;
    in.svalid = {true, true};
    in.cand.rho = -100 - link;
    in.cand.phi0 = 77;
    in.cand.tanl = 300;
    in.cand.z0 = -5;
    in.cand.seed = 1;
    in.cand.stub.fill(kNoStub);
    in.cand.stub[2] = 2 * link;
    in.cand.stub[3] = 2 * link + 1;
    in.stubs[0] = Stub{2, 1000, -30, 12};
    in.stubs[1] = Stub{3, 1200, -40, 15};
    return in;
}

static int word(const Frame& f, int k) { return int(get_bits(f, 251 - 7 * k, 245 - 7 * k)); }

static void input_layout() {
    const InputFrame in = sample(0xA5, 4);
    const Frame f = encode_input(in);
    CHECK(word(f, 0) == 0x7F);
    CHECK(word(f, 1) == 0x00);
    CHECK(get_bits(f, 237, 230) == 0xA5);
    CHECK(f[229] && f[228] && f[227]);
    CHECK(take_word<128>(f, 99) == pack_candidate(in.cand));
    CHECK(get_bits(f, 90, 51) == pack_stub(in.stubs[0]));
    CHECK(get_bits(f, 50, 11) == pack_stub(in.stubs[1]));
    CHECK(get_bits(f, 2, 0) == 0);

    const DecodedFrame d = decode_input(f);
    CHECK(d.sync_ok && d.cand_crc_ok && d.stub_crc_ok);
    CHECK(d.tag == 0xA5 && d.cvalid && d.svalid[0] && d.svalid[1]);
    CHECK(d.cand.rho == in.cand.rho && d.cand.stub == in.cand.stub);
    CHECK(d.stubs[1].coord1 == 1200 && d.stubs[0].phi == -30);

    // empty fields carry zeros
    InputFrame empty;
    empty.tag = 3;
    const Frame e = encode_input(empty);
    CHECK(take_word<131>(e, 99).none());
    CHECK(take_word<80>(e, 11).none());
    CHECK(decode_input(e).cand_crc_ok && decode_input(e).stub_crc_ok);
}

static void section_checks() {
    const Frame f = encode_input(sample(9, 0));

    // every single-bit error is caught by exactly the sections that cover it
    for (int b = 0; b < kFrameBits; ++b) {
        Frame bad = f;
        bad.flip(b);
        const DecodedFrame d = decode_input(bad);
        const bool in_cand = (b >= 91 && b <= 237);
        const bool in_stub = (b >= 227 && b <= 237) || (b >= 3 && b <= 90);
        CHECK(d.cand_crc_ok == !in_cand);
        CHECK(d.stub_crc_ok == !in_stub);
        CHECK(d.sync_ok == !(b >= 238));
    }
}

static void output_layout() {
    OutputFrame out;
    out.event = true;
    out.tag = 0x3C;
    out.pair = 2;
    out.truncated = 70;
    out.dead = 0x21;
    out.track_a[95] = true;
    out.track_a[0] = true;
    out.track_b[50] = true;
    const Frame f = encode_output(out);
    CHECK(word(f, 0) == 0x7F && word(f, 1) == 0);
    CHECK(f[237]);
    CHECK(get_bits(f, 236, 229) == 0x3C);
    CHECK(get_bits(f, 228, 227) == 2);
    CHECK(get_bits(f, 226, 221) == 63);
    CHECK(get_bits(f, 220, 215) == 0x21);
    CHECK(f[214] && f[119] && f[23 + 50]);
    CHECK(get_bits(f, 14, 0) == 0);
    bool ok = false;
    const OutputFrame back = decode_output(f, &ok);
    CHECK(ok && back.tag == 0x3C && back.pair == 2 && back.dead == 0x21 && back.track_b == out.track_b);

    Frame bad = f;
    bad.flip(23);
    decode_output(bad, &ok);
    CHECK(!ok);
    bad = f;
    bad.flip(14);
    decode_output(bad, &ok);
    CHECK(ok);

    // idle frame: only sync, pair and crc
    OutputFrame idle = out;
    idle.event = false;
    const Frame i = encode_output(idle);
    CHECK(!i[237] && get_bits(i, 236, 229) == 0 && get_bits(i, 226, 215) == 0);
    CHECK(take_word<192>(i, 23).none());
    CHECK(get_bits(i, 228, 227) == 2);
    decode_output(i, &ok);
    CHECK(ok);
}

static std::array<LinkInput, kLinks> event_links(int tag) {
    std::array<LinkInput, kLinks> links;
    for (int i = 0; i < kLinks; ++i) links[i].frame = encode_input(sample(tag, i));
    return links;
}

static void link_rules() {
    LinkRules rules;
    EventLinks out;

    // numbering from the first good candidate section
    auto links = event_links(200);
    links[0].frame.flip(150);
    CHECK(rules.judge(links, out));
    CHECK(out.tag == 200 && rules.expected_tag() == 200);
    CHECK(!out.cand_present[0] && out.cand_present[1]);
    CHECK(out.cand_errors == 1 && out.stub_errors == 0);
    CHECK(out.stub_valid[0] && out.stub_valid[1]);
    CHECK(!out.dead[0]);

    // stub error empties that link's two stubs only
    links = event_links(201);
    links[5].frame.flip(40);
    CHECK(rules.judge(links, out));
    CHECK(out.cand_present[5] && !out.stub_valid[10] && !out.stub_valid[11]);
    CHECK(out.stub_valid[9] && out.stub_valid[12]);
    CHECK(out.stub_errors == 1 && !out.dead[5]);

    // tag mismatch: dead now, held 16 events, back when checks pass
    int tag = 202;
    links = event_links(tag);
    links[7].frame = encode_input(sample(tag - 1, 7));
    CHECK(rules.judge(links, out));
    CHECK(out.dead[7] && !out.cand_present[7] && !out.stub_valid[14]);
    for (int n = 1; n <= kDeadHold; ++n) {
        links = event_links(++tag);
        CHECK(rules.judge(links, out));
        CHECK(out.dead[7] && !out.cand_present[7]);
    }
    links = event_links(++tag);
    CHECK(rules.judge(links, out));
    CHECK(!out.dead[7] && out.cand_present[7] && out.stub_valid[14]);

    // tags wrap modulo 256
    while (tag != 255) {
        links = event_links(++tag);
        rules.judge(links, out);
    }
    links = event_links(0);
    CHECK(rules.judge(links, out));
    CHECK((out.tag == 0 && out.dead == std::array<bool, kLinks>{}));

    // a tag in a failed section is not trusted
    links = event_links(1);
    links[3].frame.flip(235);
    CHECK(rules.judge(links, out));
    CHECK(!out.dead[3] && !out.cand_present[3] && !out.stub_valid[6]);

    // window of 56 bits around the calibrated offset, within 56 bits of the origin
    std::array<int, kLinks> calibration{};
    calibration[2] = 20;
    calibration[3] = -1;
    calibration[5] = 56;
    calibration[6] = -56;
    struct Edge {
        int link, arrival;
        bool used;
    };
    const Edge edges[] = {
        {2, -36, true}, {2, -37, false}, {2, 56, true}, {2, 57, false},
        {3, 55, true}, {3, 56, false}, {3, 52, true}, {3, -56, true}, {3, -57, false},
        {5, 0, true}, {5, -1, false}, {6, 0, true}, {6, 1, false},
        {4, 56, true}, {4, 57, false}, {4, -56, true}, {4, -57, false},
    };
    for (const Edge& edge : edges) {
        LinkRules windowed(calibration);
        links = event_links(50);
        links[edge.link].arrival = edge.arrival;
        CHECK(windowed.judge(links, out));
        if (out.dead[edge.link] == edge.used)
            std::printf("window: link %d at %d bits\n", edge.link, edge.arrival);
        CHECK(out.dead[edge.link] != edge.used);
        CHECK(windowed.judge(event_links(51), out));
        CHECK(out.dead[edge.link] != edge.used);
    }

    // unaligned link: flagged, not held
    LinkRules plain;
    links = event_links(10);
    CHECK(plain.judge(links, out));
    links = event_links(11);
    links[9].aligned = false;
    CHECK(plain.judge(links, out));
    CHECK(out.dead[9] && !out.cand_present[9]);
    links = event_links(12);
    CHECK(plain.judge(links, out));
    CHECK(!out.dead[9] && out.cand_present[9]);

    // no number before a good candidate section
    LinkRules silent;
    links = event_links(1);
    for (auto& l : links) l.frame.flip(100);
    CHECK(!silent.judge(links, out));
}

static void numbering() {
    EventLinks out;

    // a minority link with a constant tag error at start is marked, the others are used
    LinkRules start;
    int tag = 40;
    auto links = event_links(tag);
    links[0].frame = encode_input(sample(tag + 87, 0));
    CHECK(start.judge(links, out));
    CHECK(out.tag == 40 && start.expected_tag() == 40);
    CHECK(out.dead[0] && !out.cand_present[0]);
    for (int i = 1; i < kLinks; ++i) CHECK(!out.dead[i] && out.cand_present[i]);
    for (int n = 1; n <= kDeadHold; ++n) {
        links = event_links(++tag);
        links[0].frame = encode_input(sample(tag + 87, 0));
        CHECK(start.judge(links, out));
        CHECK(out.dead[0] && !out.dead[1] && out.tag == tag);
    }
    links = event_links(++tag);
    CHECK(start.judge(links, out));
    CHECK(!out.dead[0] && out.cand_present[0]);

    // the tag of the most links wins, wherever the others sit
    LinkRules majority;
    links = event_links(200);
    for (int i = 0; i < 5; ++i) links[i].frame = encode_input(sample(33, i));
    for (int i = 5; i < 9; ++i) links[i].frame = encode_input(sample(34 + i, i));
    CHECK(majority.judge(links, out));
    CHECK(out.tag == 200);
    for (int i = 0; i < kLinks; ++i) CHECK(out.dead[i] == (i < 9));

    // sections that failed their crc and links that are not aligned cast no vote
    LinkRules filtered;
    links = event_links(7);
    for (int i = 0; i < 10; ++i) {
        links[i].frame = encode_input(sample(90, i));
        links[i].frame.flip(150);
    }
    for (int i = 10; i < 16; ++i) {
        links[i].frame = encode_input(sample(91, i));
        links[i].aligned = false;
    }
    CHECK(filtered.judge(links, out));
    CHECK(out.tag == 7 && !out.dead[16] && !out.dead[23]);
    CHECK(out.dead[0] && out.dead[10]);

    // a tie goes to the tag of the lowest link among the tied ones
    LinkRules tie;
    links = event_links(0);
    for (int i = 0; i < kLinks; i += 2) links[i].frame = encode_input(sample(6, i));
    for (int i = 1; i < kLinks; i += 2) links[i].frame = encode_input(sample(5, i));
    CHECK(tie.judge(links, out));
    CHECK(out.tag == 6 && !out.dead[0] && out.dead[1]);

    // the number is kept, and a majority that changes later is marked
    links = event_links(8);
    CHECK(tie.judge(links, out));
    CHECK(out.tag == 7 && out.dead[0] && out.dead[3] && out.dead[2]);
}

int main() {
    input_layout();
    section_checks();
    output_layout();
    link_rules();
    numbering();
    if (failures) std::printf("test_frames: %d failures\n", failures);
    else std::printf("test_frames: pass\n");
    return failures ? 1 : 0;
}
